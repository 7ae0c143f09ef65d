// kit flops as in their cell models
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= ~D;
endmodule

// read_slang takes one asynchronous load a flop, so the two pins are joined,
// with reset ahead of set as in the cell model
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  wire load = ~RESETN | ~SETN;

  always @(posedge CLK or posedge load)
    if (load)
      QN <= ~RESETN;
    else
      QN <= ~D;
endmodule

// ahb slave and bridge, wired as in cervia_top
module cfg_bridge_abandon_group #(
  parameter MUTANT = 0
) (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [31:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  input  wire        clk_reset_seen,
  input  wire        bridge_reset,
  input  wire        clk,
  input  wire        clk_reset,
  output wire        host_req,
  output wire        host_write,
  output wire [16:0] host_address,
  output wire [31:0] host_wdata,
  input  wire        host_ack,
  input  wire        host_error,
  input  wire [31:0] host_rdata
);

  wire        bridge_ready;
  wire        bridge_busy;
  wire        bridge_start;
  wire [16:0] bridge_address;
  wire        bridge_write;
  wire [31:0] bridge_wdata;
  wire        bridge_done;
  wire        bridge_error;
  wire [31:0] bridge_rdata;

  `define BRIDGE_PORTS \
    .*, \
    .start   (bridge_start), \
    .address (bridge_address), \
    .write   (bridge_write), \
    .wdata   (bridge_wdata), \
    .ready   (bridge_ready), \
    .busy    (bridge_busy), \
    .done    (bridge_done), \
    .error   (bridge_error), \
    .rdata   (bridge_rdata)

  if (MUTANT) begin : g_unit
    ahb_slave_mutant u_ahb_slave (.*);
    cfg_bridge_mutant u_cfg_bridge (`BRIDGE_PORTS);
  end else begin : g_unit
    ahb_slave u_ahb_slave (.*);
    cfg_bridge u_cfg_bridge (`BRIDGE_PORTS);
  end

endmodule

// both clocks are free inputs, and multiclock on gives every flop its own
// edges. The reset synchronizer is a single copy that drives both groups.
module cfg_bridge_abandon (
  input  wire        clk,
  input  wire        hclk,
  input  wire        rst_n,
  input  wire        hresetn_next,
  input  wire        test_mode,
  input  wire        hsel,
  input  wire [31:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  input  wire        host_ack,
  input  wire        host_error,
  input  wire [31:0] host_rdata
);

  // first edge of each clock
  reg first_clk = 1'b1;
  reg first_hclk = 1'b1;

  always @(posedge clk)
    first_clk <= 1'b0;

  always @(posedge hclk)
    first_hclk <= 1'b0;

  // integration notes, resets: hresetn is released synchronously to hclk and
  // stays low for at least 4 hclk cycles. It is taken from a register on hclk,
  // because a fall between two edges acts as a fall just after the first.
  reg       hresetn = 1'b0;
  reg [1:0] low_cycles = 2'd0;

  always @(posedge hclk) begin
    hresetn <= hresetn_next;
    low_cycles <= hresetn ? 2'd0 : low_cycles + {1'b0, low_cycles != 2'd3};
  end

  always @*
    if (!hresetn & (low_cycles != 2'd3))
      assume (!hresetn_next);

  // rst_n starts low and is free after that
  always @*
    if (first_clk | first_hclk)
      assume (!rst_n);

  // interface, top ports: test_mode is 0 in functional mode
  always @*
    assume (!test_mode);

  wire       clk_reset;
  wire       bridge_reset;
  wire       clk_reset_seen;

  reset_sync u_reset_sync (
    .*,
    .slice_rst_n ()
  );

  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        host_req;
  wire        host_write;
  wire [16:0] host_address;
  wire [31:0] host_wdata;

  wire [31:0] mutant_hrdata;
  wire        mutant_hreadyout;
  wire        mutant_hresp;
  wire        mutant_host_req;
  wire        mutant_host_write;
  wire [16:0] mutant_host_address;
  wire [31:0] mutant_host_wdata;

  cfg_bridge_abandon_group original (.*);

  cfg_bridge_abandon_group #(
    .MUTANT (1)
  ) mutant (
    .*,
    .hrdata       (mutant_hrdata),
    .hreadyout    (mutant_hreadyout),
    .hresp        (mutant_hresp),
    .host_req     (mutant_host_req),
    .host_write   (mutant_host_write),
    .host_address (mutant_host_address),
    .host_wdata   (mutant_host_wdata)
  );

  always @* begin
    assert (mutant_hrdata == hrdata);
    assert (mutant_hreadyout == hreadyout);
    assert (mutant_hresp == hresp);
    assert (mutant_host_req == host_req);
    assert (mutant_host_write == host_write);
    assert (mutant_host_address == host_address);
    assert (mutant_host_wdata == host_wdata);
  end

  // both copies start from one arbitrary state
  `define SAME(name) assume (mutant.g_unit.name == original.g_unit.name)

  always @*
    if (first_hclk) begin
      `SAME(u_ahb_slave.state);
      `SAME(u_ahb_slave.hreadyout);
      `SAME(u_ahb_slave.hresp);
      `SAME(u_ahb_slave.hrdata);
      `SAME(u_ahb_slave.data_first);
      `SAME(u_ahb_slave.wdata_held);
      `SAME(u_ahb_slave.busy_seen);
      `SAME(u_ahb_slave.settled);
      `SAME(u_ahb_slave.held_refused);
      `SAME(u_ahb_slave.held_crossing);
      `SAME(u_ahb_slave.held_id);
      `SAME(u_ahb_slave.bridge_address);
      `SAME(u_ahb_slave.bridge_write);
      `SAME(u_cfg_bridge.hclk_state);
      `SAME(u_cfg_bridge.request);
      `SAME(u_cfg_bridge.request_address);
      `SAME(u_cfg_bridge.request_write);
      `SAME(u_cfg_bridge.request_wdata);
      `SAME(u_cfg_bridge.refused);
      `SAME(u_cfg_bridge.flushing);
      `SAME(u_cfg_bridge.drain);
      `SAME(u_cfg_bridge.u_acknowledge_sync.u_first.QN);
      `SAME(u_cfg_bridge.u_acknowledge_sync.u_second.QN);
      `SAME(u_cfg_bridge.u_armed_sync.u_first.QN);
      `SAME(u_cfg_bridge.u_armed_sync.u_second.QN);
      `SAME(u_cfg_bridge.u_drained_sync.u_first.QN);
      `SAME(u_cfg_bridge.u_drained_sync.u_second.QN);
    end

  always @*
    if (first_clk) begin
      `SAME(u_cfg_bridge.clk_state);
      `SAME(u_cfg_bridge.armed);
      `SAME(u_cfg_bridge.acknowledge);
      `SAME(u_cfg_bridge.drained);
      `SAME(u_cfg_bridge.answer_error);
      `SAME(u_cfg_bridge.answer_data);
      `SAME(u_cfg_bridge.host_req);
      `SAME(u_cfg_bridge.host_write);
      `SAME(u_cfg_bridge.host_address);
      `SAME(u_cfg_bridge.host_wdata);
      `SAME(u_cfg_bridge.u_request_sync.u_first.QN);
      `SAME(u_cfg_bridge.u_request_sync.u_second.QN);
      `SAME(u_cfg_bridge.u_drain_sync.u_first.QN);
      `SAME(u_cfg_bridge.u_drain_sync.u_second.QN);
    end

endmodule
