`timescale 1ns/1ps

module xprop_top_bench;

  logic        clk = 0;
  logic        hclk = 0;
  logic        rst_n = 0;
  logic        hresetn = 0;
  logic        cap_valid [4];
  logic [63:0] cap_actual [4];
  logic [63:0] cap_expect [4];
  logic [63:0] cap_mask [4];
  logic [39:0] cap_tag [4];
  logic        rec_ready = 0;
  logic        ahb_hsel = 0;
  logic [31:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = 0;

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
    .cap0_mask     (cap_mask[0]),
    .cap0_tag      (cap_tag[0]),
    .cap1_valid    (cap_valid[1]),
    .cap1_actual   (cap_actual[1]),
    .cap1_expect   (cap_expect[1]),
    .cap1_mask     (cap_mask[1]),
    .cap1_tag      (cap_tag[1]),
    .cap2_valid    (cap_valid[2]),
    .cap2_actual   (cap_actual[2]),
    .cap2_expect   (cap_expect[2]),
    .cap2_mask     (cap_mask[2]),
    .cap2_tag      (cap_tag[2]),
    .cap3_valid    (cap_valid[3]),
    .cap3_actual   (cap_actual[3]),
    .cap3_expect   (cap_expect[3]),
    .cap3_mask     (cap_mask[3]),
    .cap3_tag      (cap_tag[3]),
    .pf_valid      (pf_valid),
    .pf_fail       (pf_fail),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2.0 hclk = ~hclk;
  end

  // control outputs, from the sixteenth clk edge of reset on
  int edges = 0;
  int checked = 0;
  int unknown = 0;
  bit armed = 0;
  int records = 0;

  always @(negedge clk) begin
    edges++;
    records += rec_valid === 1'b1 && rec_ready;
    if (edges == 16)
      armed = 1;
    if (armed) begin
      checked++;
      if ($isunknown({pf_valid, pf_fail, rec_valid, ahb_hreadyout, ahb_hresp, irq})) begin
        unknown++;
        if (unknown <= 10)
          $display("unknown at %0t: pf_valid %b pf_fail %b rec_valid %b hreadyout %b hresp %b irq %b",
                   $time, pf_valid, pf_fail, rec_valid, ahb_hreadyout, ahb_hresp, irq);
      end
    end
  end

  // single AHB-Lite transfers
  logic [31:0] read_data;
  int errors = 0;

  task automatic transfer(bit write, logic [31:0] address, logic [31:0] data);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    for (waits = 0; waits < 500 && ahb_hreadyout !== 1'b1; waits++)
      @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge hclk);
    for (waits = 0; waits < 500 && ahb_hreadyout !== 1'b1; waits++)
      @(posedge hclk);
    read_data = ahb_hrdata;
    errors += ahb_hresp === 1'b1;
  endtask

  // a slice register write, then its busy flag polled until it falls
  task automatic slice_write(int k, logic [13:0] word, logic [31:0] data);
    logic [31:0] window = 32'h0001_0000 * (k + 1);
    transfer(1, window + 4 * word, data);
    read_data = '1;
    for (int polls = 0; polls < 50 && read_data[0] !== 1'b0; polls++)
      transfer(0, window + 32'h10, 0);
  endtask

  // beats on a few codewords a channel, so that some become uncorrectable
  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      cap_valid[k] = rst_n && ($urandom % 2);
      cap_expect[k] = {$urandom, $urandom};
      cap_mask[k] = {$urandom, $urandom} & {$urandom, $urandom};
      cap_actual[k] = cap_expect[k] ^ (($urandom % 2 == 0) ? 64'd1 << ($urandom % 64) : 64'd0);
      cap_tag[k] = {$urandom, $urandom} & 40'h00_0000_003f;
    end
    rec_ready = $urandom % 2;
  end

  initial begin
    for (int k = 0; k < 4; k++) begin
      cap_valid[k] = 0;
      cap_actual[k] = 0;
      cap_expect[k] = 0;
      cap_mask[k] = 0;
      cap_tag[k] = 0;
    end
    void'($urandom(11));
    repeat (32) @(negedge clk);
    rst_n = 1;
    hresetn = 1;

    // bring-up: slices swept and capturing, then the table cleared with its interrupt
    transfer(0, 32'h0000_0000, 0);
    for (int k = 0; k < 4; k++) begin
      slice_write(k, 14'h002, 32'h1);
      slice_write(k, 14'h002, 32'h2);
      slice_write(k, 14'h001, 32'h1);
    end
    transfer(1, 32'h0000_0130, 32'h3);
    transfer(1, 32'h0000_0100, 32'h4);
    read_data = '1;
    for (int polls = 0; polls < 50 && read_data[0] !== 1'b0; polls++)
      transfer(0, 32'h0000_0104, 0);
    transfer(0, 32'h0000_0134, 0);
    transfer(1, 32'h0000_0134, 32'h3);

    // an unaligned read, the one transfer that ends with ERROR
    transfer(0, 32'h0000_0003, 0);
    if (errors != 1)
      $display("bring-up: %0d transfers ended with ERROR, one expected", errors);
    repeat (400) @(negedge clk);

    // each reset alone, in mid-traffic
    rst_n = 0;
    repeat (16) @(negedge clk);
    rst_n = 1;
    transfer(0, 32'h0000_0004, 0);
    transfer(0, 32'h0000_0104, 0);
    repeat (50) @(negedge clk);
    @(negedge hclk);
    hresetn = 0;
    repeat (4) @(negedge hclk);
    hresetn = 1;
    transfer(0, 32'h0000_0004, 0);
    transfer(0, 32'h0000_0104, 0);
    repeat (100) @(negedge clk);

    $display("%0d cycles checked, %0d with an unknown control output, %0d records", checked, unknown, records);
    if (unknown == 0 && checked > 1000 && errors == 1 && records > 0)
      $display("XPROP PASS");
    else
      $fatal(1, "XPROP FAIL");
    $finish;
  end

endmodule
