module repair_table (
  input  wire        clk,
  input  wire        reset,
  input  wire        solver_busy,
  input  wire        host_req,
  input  wire        host_write,
  input  wire [16:0] host_address,
  input  wire [31:0] host_wdata,
  output reg         table_ack,
  output reg         table_error,
  output wire [31:0] table_rdata,
  input  wire        solver_enable,
  input  wire        solver_write,
  input  wire [7:0]  solver_address,
  input  wire [31:0] solver_wdata,
  output reg         solver_valid,
  output wire [31:0] solver_rdata
);

  reg        host_enable;
  reg        host_write_held;
  reg [7:0]  host_address_held;
  reg [31:0] host_wdata_held;
  reg        refused;
  reg        operation;
  reg        operation_write;
  reg        operation_host;
  reg [31:0] read_data;
  wire [31:0] macro_data;

  wire claim = host_req & (host_address[16:8] == 9'h004);

  // the solver owns the port for its whole run
  wire enable = solver_busy ? solver_enable : host_enable;
  wire write = solver_busy ? solver_write : host_write_held;
  wire [7:0] address = solver_busy ? solver_address : host_address_held;
  wire [31:0] write_data = solver_busy ? solver_wdata : host_wdata_held;

  sram_256x32 u_table (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (macro_data)
  );

  always @(posedge clk)
    if (reset) begin
      host_enable <= 1'b0;
      refused <= 1'b0;
      operation <= 1'b0;
      operation_host <= 1'b0;
      table_ack <= 1'b0;
      table_error <= 1'b0;
      solver_valid <= 1'b0;
    end else begin
      host_enable <= claim & ~solver_busy;
      refused <= claim & solver_busy;
      operation <= enable;
      operation_host <= ~solver_busy;
      table_ack <= (operation & operation_host) | refused;
      table_error <= refused;
      solver_valid <= operation & ~operation_host & ~operation_write;
    end

  always @(posedge clk) begin
    operation_write <= write;
    if (claim) begin
      host_write_held <= host_write;
      host_address_held <= host_address[7:0];
      host_wdata_held <= host_wdata;
    end
    if (operation & ~operation_write)
      read_data <= macro_data;
  end

  assign table_rdata = read_data;
  assign solver_rdata = read_data;

endmodule
