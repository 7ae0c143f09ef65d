`timescale 1ns/1ps

module latency_bench;

  localparam int LIMIT = 7;

  logic        clk = 0;
  logic        hclk = 0;
  logic        rst_n = 0;
  logic        hresetn = 0;
  logic [3:0]  cap_valid = 0;
  logic [63:0] cap_actual [4] = '{default: 0};
  logic [63:0] cap_expect [4] = '{default: 0};

  wire         pf_valid;
  wire         pf_fail;
  wire         rec_valid;
  wire  [63:0] rec_data;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [19:0] scan_out;

  cervia_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .cap0_valid    (cap_valid[0]),
    .cap0_actual   (cap_actual[0]),
    .cap0_expect   (cap_expect[0]),
    .cap0_mask     (64'd0),
    .cap0_tag      (40'd0),
    .cap1_valid    (cap_valid[1]),
    .cap1_actual   (cap_actual[1]),
    .cap1_expect   (cap_expect[1]),
    .cap1_mask     (64'd0),
    .cap1_tag      (40'd0),
    .cap2_valid    (cap_valid[2]),
    .cap2_actual   (cap_actual[2]),
    .cap2_expect   (cap_expect[2]),
    .cap2_mask     (64'd0),
    .cap2_tag      (40'd0),
    .cap3_valid    (cap_valid[3]),
    .cap3_actual   (cap_actual[3]),
    .cap3_expect   (cap_expect[3]),
    .cap3_mask     (64'd0),
    .cap3_tag      (40'd0),
    .pf_valid      (pf_valid),
    .pf_fail       (pf_fail),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  always #0.5 clk = ~clk;
  always #2.0 hclk = ~hclk;

  int worst = 0;
  int failures = 0;

  // one beat on a channel, failing or passing, then the cycles until pass/fail shows it
  task automatic measure(int channel, bit failing);
    int cycles;
    @(negedge clk);
    cap_valid[channel] = 1;
    cap_expect[channel] = {$urandom, $urandom};
    cap_actual[channel] = cap_expect[channel] ^ (failing ? 64'd1 << ($urandom % 64) : 64'd0);
    for (cycles = 1; cycles <= 20; cycles++) begin
      @(negedge clk);
      cap_valid = 0;
      if (pf_valid === 1'b1)
        break;
    end
    if (cycles > 20) begin
      failures++;
      $display("channel %0d: no pass/fail within 20 cycles", channel);
    end else if (pf_fail !== failing) begin
      failures++;
      $display("channel %0d: pf_fail %b for a %s beat", channel, pf_fail, failing ? "failing" : "passing");
    end
    worst = cycles > worst ? cycles : worst;
    $display("channel %0d, %s beat: %0d cycles from capture pin to output pin", channel,
             failing ? "failing" : "passing", cycles);
    repeat (10) @(negedge clk);
  endtask

  initial begin
    void'($urandom(3));
    repeat (20) @(negedge clk);
    rst_n = 1;
    hresetn = 1;
    repeat (20) @(negedge clk);
    for (int channel = 0; channel < 4; channel++) begin
      measure(channel, 1);
      measure(channel, 0);
    end
    $display("FIGURE pf_latency_cycles %0d", worst);
    if (failures == 0 && worst <= LIMIT)
      $display("LATENCY PASS");
    else
      $fatal(1, "LATENCY FAIL: %0d cycles, at most %0d allowed", worst, LIMIT);
    $finish;
  end

endmodule
