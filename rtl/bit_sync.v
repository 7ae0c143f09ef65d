module bit_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  wire first_n;

  // the cells have inverting outputs, so the second stage restores polarity
  DFFHQNx1_ASAP7_75t_R u_first (
    .QN  (first_n),
    .D   (d),
    .CLK (clk)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .QN  (q),
    .D   (first_n),
    .CLK (clk)
  );

endmodule
