// a slice's pipeline that is idle and takes no beat stays idle in the next
// cycle. It is proved on the slice and assumed where the pipeline is cut.
module idle_rule #(
  parameter PROVE = 1
) (
  input wire clk,
  input wire reset,
  input wire s1_valid,
  input wire s1_enabled,
  input wire pipeline_idle
);

  reg reset_seen = 1'b0;
  reg idle_before;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
    idle_before <= pipeline_idle;
  end

  wire holds = ~reset_seen | ~idle_before | (s1_valid & s1_enabled) | pipeline_idle;

  generate
    if (PROVE) begin : g_prove
      always @*
        assert (holds);
    end else begin : g_assume
      always @*
        assume (holds);
    end
  endgenerate

endmodule
