module record_mux (
  input  wire         clk,
  input  wire         reset,
  input  wire [3:0]   slice_rec_valid,
  input  wire [255:0] slice_rec_data,
  output reg  [3:0]   credit,
  input  wire         freed,
  output reg          write_valid,
  output wire [63:0]  write_data
);

  // a credit granted in cycle d reaches the slice input at d+2, its record
  // leaves the slice at d+3 and is registered here at d+4, which is the
  // fourth stage of the grant pipe
  localparam AHEAD = 4;
  localparam [7:0] CAPACITY = 8'd128;

  reg [7:0]   free;
  reg [1:0]   turn;
  reg [AHEAD-1:0] granted;
  reg [2*AHEAD-1:0] granted_slice;
  reg         lapsed;
  reg [3:0]   record_valid;
  reg [131:0] record_data;
  reg [34:0]  write_fields;

  // room for every credit that may still bring a record
  wire grant = (free != 8'd0);

  // the record a credit brought, if any
  wire due = granted[AHEAD-1];
  wire [1:0] due_slice = granted_slice[2*AHEAD-1 -: 2];
  wire arrived = record_valid[due_slice];

  // only the live record fields are registered, the reserved ones are zero
  assign write_data = {write_fields[34:33], 14'd0, write_fields[32:17], 15'd0, write_fields[16:0]};

  integer slice;

  always @(posedge clk)
    if (reset) begin
      credit <= 4'd0;
      turn <= 2'd0;
      free <= CAPACITY;
      granted <= {AHEAD{1'b0}};
      lapsed <= 1'b0;
      record_valid <= 4'd0;
      write_valid <= 1'b0;
    end else begin
      for (slice = 0; slice < 4; slice = slice + 1)
        credit[slice] <= grant & (turn == slice[1:0]);
      turn <= turn + {1'b0, grant};
      free <= free - {7'd0, grant} + {7'd0, lapsed} + {7'd0, freed};
      granted <= {granted[AHEAD-2:0], grant};
      lapsed <= due & ~arrived;
      record_valid <= slice_rec_valid;
      write_valid <= due & arrived;
    end

  always @(posedge clk) begin
    granted_slice <= {granted_slice[2*AHEAD-3:0], turn};
    for (slice = 0; slice < 4; slice = slice + 1)
      record_data[33 * slice +: 33] <= {slice_rec_data[64 * slice + 32 +: 16], slice_rec_data[64 * slice +: 17]};
    write_fields <= {due_slice, record_data[33 * due_slice +: 33]};
  end

endmodule
