module passfail_out (
  input  wire clk,
  input  wire reset,
  input  wire s2_valid,
  input  wire s2_beat_fail,
  output reg  pf_valid,
  output reg  pf_fail
);

  // pf_fail keeps its power-up value until the first valid beat
  always @(posedge clk) begin
    if (reset)
      pf_valid <= 1'b0;
    else
      pf_valid <= s2_valid;
    if (s2_valid)
      pf_fail <= s2_beat_fail;
  end

endmodule
