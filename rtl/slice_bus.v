module slice_bus (
  input  wire         clk,
  input  wire         reset,
  input  wire         solver_busy,
  input  wire         host_req,
  input  wire         host_write,
  input  wire [16:0]  host_address,
  input  wire [31:0]  host_wdata,
  output reg          bus_ack,
  output wire         bus_error,
  output wire [31:0]  bus_rdata,
  input  wire         solver_req,
  input  wire [1:0]   solver_select,
  input  wire         solver_write,
  input  wire [13:0]  solver_address,
  input  wire [31:0]  solver_wdata,
  output reg          solver_ack,
  output wire         solver_error,
  output wire [31:0]  solver_rdata,
  output reg  [3:0]   cfg_req,
  output reg  [3:0]   cfg_write,
  output reg  [55:0]  cfg_addr,
  output reg  [127:0] cfg_wdata,
  input  wire [3:0]   cfg_ack,
  input  wire [3:0]   cfg_err,
  input  wire [127:0] cfg_rdata
);

  reg         owner_solver;
  reg         refused;
  reg [3:0]   ack_in;
  reg [3:0]   error_in;
  reg [127:0] rdata_in;
  reg         host_error;
  reg         answer_error;
  reg [31:0]  answer_rdata;

  // host windows are slices 1 to 4 of the word address
  wire host_claim = host_req & (host_address[16:14] != 3'd0) & (host_address[16:14] <= 3'd4);
  wire [1:0] host_window = host_address[15:14] - 2'd1;
  wire host_issue = host_claim & ~solver_busy;

  // host and solver requests never overlap, because the solver is started
  // through the host path and refuses host accesses while it runs
  wire issue = solver_req | host_issue;
  wire [1:0] target = solver_req ? solver_select : host_window;
  wire write = solver_req ? solver_write : host_write;
  wire [13:0] address = solver_req ? solver_address : host_address[13:0];
  wire [31:0] wdata = solver_req ? solver_wdata : host_wdata;

  // one answer at a time, from the slice that was asked
  wire answered = |ack_in;
  reg  [31:0] picked_rdata;
  integer slice;

  always @(*) begin
    picked_rdata = 32'd0;
    for (slice = 0; slice < 4; slice = slice + 1)
      picked_rdata = picked_rdata | (rdata_in[32 * slice +: 32] & {32{ack_in[slice]}});
  end

  always @(posedge clk)
    if (reset) begin
      cfg_req <= 4'd0;
      ack_in <= 4'd0;
      refused <= 1'b0;
      bus_ack <= 1'b0;
      solver_ack <= 1'b0;
    end else begin
      for (slice = 0; slice < 4; slice = slice + 1)
        cfg_req[slice] <= issue & (target == slice[1:0]);
      ack_in <= cfg_ack;
      refused <= host_claim & solver_busy;
      bus_ack <= (answered & ~owner_solver) | refused;
      solver_ack <= answered & owner_solver;
    end

  always @(posedge clk) begin
    for (slice = 0; slice < 4; slice = slice + 1)
      if (issue & (target == slice[1:0])) begin
        cfg_write[slice] <= write;
        cfg_addr[14 * slice +: 14] <= address;
        cfg_wdata[32 * slice +: 32] <= wdata;
      end
    if (issue)
      owner_solver <= solver_req;
    error_in <= cfg_err;
    rdata_in <= cfg_rdata;
    // a refused host access can meet a solver answer in the same cycle
    host_error <= refused | (|(ack_in & error_in));
    answer_error <= |(ack_in & error_in);
    answer_rdata <= picked_rdata;
  end

  assign bus_error = host_error;
  assign bus_rdata = answer_rdata;
  assign solver_error = answer_error;
  assign solver_rdata = answer_rdata;

endmodule
