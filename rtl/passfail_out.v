module passfail_out (
  input  wire clk,
  input  wire reset,
  input  wire s2_valid,
  input  wire s2_beat_fail,
  output reg  pf_valid,
  output reg  pf_fail
);

  always @(posedge clk) begin
    if (reset) begin
      pf_valid <= 1'b0;
      pf_fail <= 1'b0;
    end else begin
      pf_valid <= s2_valid;
      pf_fail <= s2_valid & s2_beat_fail;
    end
  end

endmodule
