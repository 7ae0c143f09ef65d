module reset_sync (
  input  wire       clk,
  input  wire       hclk,
  input  wire       rst_n,
  input  wire       hresetn,
  input  wire       test_mode,
  output wire       clk_reset,
  output wire       bridge_reset,
  output wire       clk_reset_seen,
  output reg  [3:0] slice_rst_n
);

  // index 0: rst_n on clk, 1: hresetn on hclk, 2: rst_n on hclk (status)
  wire [2:0] domain_clock = {hclk, hclk, clk};
  wire [2:0] domain_reset_n = {rst_n, hresetn, rst_n};
  wire [2:0] released;
  wire [2:0] held;
  wire [2:0] selected;
  wire [2:0] synchronized;

  genvar index;

  generate
    for (index = 0; index < 3; index = index + 1) begin : g_domain

      // the pin sets the first stage and clears the second, which leaves
      // no inverter between the inverting outputs
      DFFASRHQNx1_ASAP7_75t_R u_first (
        .QN     (released[index]),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (domain_reset_n[index]),
        .CLK    (domain_clock[index])
      );

      DFFASRHQNx1_ASAP7_75t_R u_second (
        .QN     (held[index]),
        .D      (released[index]),
        .RESETN (domain_reset_n[index]),
        .SETN   (1'b1),
        .CLK    (domain_clock[index])
      );

      // test mode hands reset to the pins
      assign selected[index] = test_mode ? ~domain_reset_n[index] : held[index];

      // two plain stages keep the asynchronous assertion away from the users
      reg first;
      reg second;

      always @(posedge domain_clock[index]) begin
        first <= selected[index];
        second <= first;
      end

      assign synchronized[index] = second;

    end
  endgenerate

  assign clk_reset = synchronized[0];
  assign bridge_reset = synchronized[1];

  // rst_n alone is released before the clk domain is, which with clk stopped
  // may be never, so the hclk side also sees the clk domain's own reset
  wire clk_reset_held;

  bit_sync u_clk_reset_sync (
    .clk (hclk),
    .d   (clk_reset),
    .q   (clk_reset_held)
  );

  assign clk_reset_seen = synchronized[2] | clk_reset_held;

  // per slice, placed near its rst_n pin
  always @(posedge clk)
    slice_rst_n <= {4{~clk_reset}};

endmodule
