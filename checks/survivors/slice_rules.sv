// kit icg as in its cell model. formalff -declockgate turns the flops behind
// it into enabled flops on clk, so the proof runs on one clock.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// rules of the slice's ports that the harnesses assume
module slice_rules (
  input  wire clk,
  input  wire reset,
  input  wire test_mode,
  input  wire cfg_req,
  input  wire cfg_ack,
  output reg  pending
);

  // interface, top ports: test_mode is 0 in functional mode
  always @*
    assume (!test_mode);

  // interface, slice ports: no new cfg_req before the cfg_ack of the last
  always @(posedge clk)
    if (reset)
      pending <= 1'b0;
    else
      pending <= (pending & ~cfg_ack) | cfg_req;

  always @*
    if (pending & ~cfg_ack)
      assume (!cfg_req);

endmodule
