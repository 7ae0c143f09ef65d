`timescale 1ns/1ps

module xprop_slice_bench;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        cap_valid = 0;
  logic [63:0] cap_actual = 0;
  logic [63:0] cap_expect = 0;
  logic [63:0] cap_mask = 0;
  logic [39:0] cap_tag = 0;
  logic        rec_credit = 0;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [13:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;

  wire         pf_valid;
  wire         pf_fail;
  wire         rec_valid;
  wire  [63:0] rec_data;
  wire         cfg_ack;
  wire         cfg_err;
  wire  [31:0] cfg_rdata;
  wire  [3:0]  scan_out;

  cervia_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .test_mode  (1'b0),
    .cap_valid  (cap_valid),
    .cap_actual (cap_actual),
    .cap_expect (cap_expect),
    .cap_mask   (cap_mask),
    .cap_tag    (cap_tag),
    .pf_valid   (pf_valid),
    .pf_fail    (pf_fail),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_credit (rec_credit),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata)
  );

  always #0.5 clk = ~clk;

  // control outputs, from the eighth edge of reset on
  int edges = 0;
  int checked = 0;
  int unknown = 0;
  bit armed = 0;
  int records = 0;

  always @(negedge clk) begin
    edges++;
    records += rec_valid === 1'b1;
    if (edges == 8)
      armed = 1;
    if (armed) begin
      checked++;
      if ($isunknown({pf_valid, pf_fail, rec_valid, cfg_ack, cfg_err})) begin
        unknown++;
        if (unknown <= 10)
          $display("unknown at %0t: pf_valid %b pf_fail %b rec_valid %b cfg_ack %b cfg_err %b",
                   $time, pf_valid, pf_fail, rec_valid, cfg_ack, cfg_err);
      end
    end
  end

  task automatic access(bit write, logic [13:0] address, logic [31:0] data);
    @(negedge clk);
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 0;
    for (int wait_cycles = 0; wait_cycles < 1000 && cfg_ack !== 1'b1; wait_cycles++)
      @(negedge clk);
  endtask

  // traffic on a few codewords, so that some become uncorrectable and send records
  always @(negedge clk) begin
    if (rst_n) begin
      cap_valid = $urandom % 2;
      cap_expect = {$urandom, $urandom};
      cap_mask = {$urandom, $urandom} & {$urandom, $urandom};
      cap_actual = cap_expect ^ (($urandom % 2 == 0) ? 64'd1 << ($urandom % 64) : 64'd0);
      cap_tag = {$urandom, $urandom} & 40'h00_0000_003f;
      rec_credit = $urandom % 2;
    end
  end

  initial begin
    void'($urandom(7));
    repeat (16) @(negedge clk);
    rst_n = 1;

    // bring-up: sweep, band clear, capture on
    access(1, 14'h002, 32'h1);
    access(1, 14'h002, 32'h2);
    for (int polls = 0; polls < 100; polls++) begin
      access(0, 14'h004, 32'h0);
      if (cfg_rdata[0] === 1'b0)
        break;
      repeat (20) @(negedge clk);
    end
    access(1, 14'h001, 32'h1);
    repeat (400) @(negedge clk);
    access(0, 14'h013, 32'h0);
    access(0, 14'h016, 32'h0);

    // reset in mid-traffic
    rst_n = 0;
    repeat (16) @(negedge clk);
    rst_n = 1;
    repeat (100) @(negedge clk);

    $display("%0d cycles checked, %0d with an unknown control output, %0d records", checked, unknown, records);
    if (unknown == 0 && checked > 500 && records > 0)
      $display("XPROP PASS");
    else
      $fatal(1, "XPROP FAIL");
    $finish;
  end

endmodule
