module compare (
  input  wire        clk,
  input  wire        reset,
  input  wire        s1_valid,
  input  wire        s1_enabled,
  input  wire [63:0] s1_actual,
  input  wire [63:0] s1_expect,
  input  wire [63:0] s1_mask,
  input  wire [39:0] s1_tag,
  output reg         s2_valid,
  output reg         s2_enabled,
  output reg  [63:0] s2_fail,
  output reg         s2_beat_fail,
  output reg  [39:0] s2_tag
);

  wire [63:0] fail = (s1_actual ^ s1_expect) & ~s1_mask;

  always @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_enabled <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_enabled <= s1_enabled;
    end
  end

  // beat fail is registered here to leave the pass/fail register near the
  // north pins one gate behind a flop, across the height of the slice
  always @(posedge clk) begin
    s2_fail <= fail;
    s2_beat_fail <= |fail;
    s2_tag <= s1_tag;
  end

endmodule
