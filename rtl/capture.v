module capture (
  input  wire        clk,
  input  wire        reset,
  input  wire        capture_enable,
  input  wire        cap_valid,
  input  wire [63:0] cap_actual,
  input  wire [63:0] cap_expect,
  input  wire [63:0] cap_mask,
  input  wire [39:0] cap_tag,
  output reg         s1_valid,
  output reg         s1_enabled,
  output reg  [63:0] s1_actual,
  output reg  [63:0] s1_expect,
  output reg  [63:0] s1_mask,
  output reg  [39:0] s1_tag
);

  always @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_enabled <= 1'b0;
    end else begin
      s1_valid <= cap_valid;
      s1_enabled <= cap_valid & capture_enable;
    end
  end

  always @(posedge clk) begin
    s1_actual <= cap_actual;
    s1_expect <= cap_expect;
    s1_mask <= cap_mask;
    s1_tag <= cap_tag;
  end

endmodule
