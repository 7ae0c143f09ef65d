module bank_pipe #(
  parameter BANK = 0
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        read_valid,
  input  wire [7:0]  read_address,
  input  wire [3:0]  read_column,
  input  wire [63:0] merge_update,
  input  wire        clear_write,
  input  wire [7:0]  clear_address,
  input  wire        host_req,
  input  wire        host_write,
  input  wire [1:0]  host_sel,
  input  wire [9:0]  host_addr,
  input  wire [63:0] host_wdata,
  output wire        host_ack,
  output wire [63:0] host_rdata,
  output wire        ram_enable,
  output wire        ram_write,
  output wire [7:0]  ram_address,
  output wire [63:0] ram_write_data,
  input  wire [63:0] ram_read_data,
  output reg  [7:0]  event_mask,
  output reg  [3:0]  event_count,
  output reg  [2:0]  event_first,
  output wire [9:0]  event_word,
  output reg  [3:0]  event_column,
  output wire        idle
);

  localparam [1:0] BANK_INDEX = BANK;

  // host decode
  // state word {row, group[5:3]} sits in bank row[1:0] ^ group[4:3] at
  // {row[6:2], group[5:3]}
  wire       host_here = host_req & (host_sel == 2'd0) & ((host_addr[4:3] ^ host_addr[1:0]) == BANK_INDEX);
  wire       host_read = host_here & ~host_write;
  wire       host_store = host_here & host_write;
  wire [7:0] host_address = {host_addr[9:5], host_addr[2:0]};

  // host read
  // the read registers of the bank sit with the coalescing buffer, so a
  // host read has its own
  reg       host_reading;
  reg [7:0] host_read_address;

  always @(posedge clk) begin
    if (reset)
      host_reading <= 1'b0;
    else
      host_reading <= host_read;
  end

  always @(posedge clk) begin
    if (host_read)
      host_read_address <= host_address;
  end

  // data stage
  reg       data_valid;
  reg       data_host;
  reg [7:0] data_address;
  reg [3:0] data_column;

  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_host <= 1'b0;
    end else begin
      data_valid <= read_valid | host_reading;
      data_host <= host_reading;
    end
  end

  always @(posedge clk) begin
    data_address <= host_reading ? host_read_address : read_address;
    data_column <= read_column;
  end

  // merge stage
  // no forwarding is needed, because a later entry of the same word opens
  // in this merge cycle at the earliest and reads the bank after the write
  reg        merge_valid;
  reg        merge_host;
  reg [7:0]  merge_address;
  reg [3:0]  merge_column;
  reg [63:0] read_data;

  always @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_host <= 1'b0;
    end else begin
      merge_valid <= data_valid & ~data_host;
      merge_host <= data_valid & data_host;
    end
  end

  always @(posedge clk) begin
    merge_address <= data_address;
    merge_column <= data_column;
    if (data_valid)
      read_data <= ram_read_data;
  end

  wire [63:0] merged;
  wire [7:0]  change;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_code
      wire [7:0] old_code = read_data[8*c +: 8];
      wire [7:0] new_code = merge_update[8*c +: 8];

      code_merge u_merge (
        .first  (old_code),
        .second (new_code),
        .merged (merged[8*c +: 8])
      );

      // event test straight from the two codes, in parallel with the merge
      wire old_empty = (old_code == 8'h00);
      wire old_uncorrectable = (old_code == 8'h40);
      wire new_empty = (new_code == 8'h00);
      wire new_uncorrectable = (new_code == 8'h40);
      wire same = (old_code == new_code);

      assign change[c] = ~old_uncorrectable & ~new_empty & (new_uncorrectable | (~old_empty & ~same));
    end
  endgenerate

  // events
  wire [1:0] pair_count0 = {1'b0, change[0]} + {1'b0, change[1]};
  wire [1:0] pair_count1 = {1'b0, change[2]} + {1'b0, change[3]};
  wire [1:0] pair_count2 = {1'b0, change[4]} + {1'b0, change[5]};
  wire [1:0] pair_count3 = {1'b0, change[6]} + {1'b0, change[7]};
  wire [2:0] half_count0 = {1'b0, pair_count0} + {1'b0, pair_count1};
  wire [2:0] half_count1 = {1'b0, pair_count2} + {1'b0, pair_count3};
  wire [3:0] change_count = {1'b0, half_count0} + {1'b0, half_count1};

  reg [2:0] change_first;
  reg [7:0] event_address;
  integer   k;

  always @* begin
    change_first = 3'd0;
    for (k = 7; k >= 0; k = k - 1)
      if (change[k])
        change_first = k[2:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      event_mask <= 8'd0;
      event_count <= 4'd0;
    end else begin
      event_mask <= {8{merge_valid}} & change;
      event_count <= {4{merge_valid}} & change_count;
    end
  end

  always @(posedge clk) begin
    if (merge_valid) begin
      event_address <= merge_address;
      event_column <= merge_column;
      event_first <= change_first;
    end
  end

  assign event_word = {event_address[7:3], event_address[1:0] ^ BANK_INDEX, event_address[2:0]};

  // write stage
  // sweeps and host writes come only while the pipeline is idle, so they
  // never meet a merge here
  reg        write_valid;
  reg        write_merge;
  reg        write_host;
  reg [7:0]  write_address;
  reg [63:0] write_data;

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_merge <= 1'b0;
      write_host <= 1'b0;
    end else begin
      write_valid <= merge_valid | clear_write | host_store;
      write_merge <= merge_valid;
      write_host <= host_store;
    end
  end

  always @(posedge clk) begin
    if (merge_valid) begin
      write_address <= merge_address;
      write_data <= merged;
    end else if (clear_write) begin
      write_address <= clear_address;
      write_data <= 64'd0;
    end else if (host_store) begin
      write_address <= host_address;
      write_data <= host_wdata;
    end
  end

  // memory port
  assign ram_enable = read_valid | host_reading | write_valid;
  assign ram_write = write_valid;
  assign ram_address = write_valid ? write_address : host_reading ? host_read_address : read_address;
  assign ram_write_data = write_data;

  // host answer
  assign host_ack = merge_host | write_host;
  assign host_rdata = {64{merge_host}} & read_data;

  // idle counts beats only, so sweeps and host accesses leave it set
  assign idle = ~((data_valid & ~data_host) | merge_valid | write_merge | (|event_mask));

endmodule
