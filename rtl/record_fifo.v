module record_fifo (
  input  wire        clk,
  input  wire        reset,
  input  wire        write_valid,
  input  wire [63:0] write_data,
  output wire        rec_valid,
  output wire [63:0] rec_data,
  input  wire        rec_ready,
  output wire        freed
);

  reg [6:0]  write_pointer;
  reg [6:0]  read_pointer;
  reg [7:0]  stored;
  reg        reading;
  reg        out_valid;
  reg [63:0] out_data;
  reg        prefetch_valid;
  reg [63:0] prefetch_data;
  wire [63:0] read_data;

  // a read issued now lands two edges later and needs a free output or
  // prefetch word even if rec_ready stays low. rec_ready drives the read
  // enable directly to keep one word a cycle.
  wire pop = out_valid & rec_ready;
  wire out_keep = out_valid & ~rec_ready;
  wire [1:0] held = {1'b0, out_valid} + {1'b0, prefetch_valid} + {1'b0, reading};
  wire room = (held < 2'd2) | ((held == 2'd2) & pop);
  wire issue = (stored != 8'd0) & room;

  sram_128x64_2p u_ram (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .write_data    (write_data)
  );

  always @(posedge clk)
    if (reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      reading <= 1'b0;
      out_valid <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write_valid};
      read_pointer <= read_pointer + {6'd0, issue};
      stored <= stored + {7'd0, write_valid} - {7'd0, issue};
      reading <= issue;
      if (out_keep) begin
        prefetch_valid <= prefetch_valid | reading;
      end else begin
        out_valid <= prefetch_valid | reading;
        prefetch_valid <= prefetch_valid & reading;
      end
    end

  // output word first, then the prefetch word, then the read data
  always @(posedge clk) begin
    if (~out_keep & prefetch_valid)
      out_data <= prefetch_data;
    else if (~out_keep)
      out_data <= read_data;
    if (reading & (out_keep | prefetch_valid))
      prefetch_data <= read_data;
  end

  assign rec_valid = out_valid;
  assign rec_data = out_data;
  assign freed = reading;

endmodule
