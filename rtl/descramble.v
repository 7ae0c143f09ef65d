module descramble (
  input  wire         clk,
  input  wire         reset,
  input  wire         s2_valid,
  input  wire         s2_enabled,
  input  wire [63:0]  s2_fail,
  input  wire         s2_beat_fail,
  input  wire [39:0]  s2_tag,
  input  wire [383:0] lane_map,
  // entries 7 to 17 (row[17:7]) are only read back over cfg
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [173:0] addr_map,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [39:0]  region_mask,
  input  wire [39:0]  region_match,
  output reg          s4_valid,
  output reg  [63:0]  s4_lanes,
  output reg  [6:0]   s4_row,
  output reg  [9:1]   s4_group,
  output reg  [1:0]   s4_beat,
  output wire         busy
);

  // candidate 8j+g holds the lane of group g (lanes 8g to 8g+7) picked by
  // the low select bits of output j
  reg [511:0] s3_candidates;
  reg [39:0]  s3_tag;
  reg         s3_live;
  reg         s3_hit;
  reg         s4_live;

  wire        in_region = ((s2_tag & region_mask) == region_match);
  wire [63:0] tag_bits = {24'd0, s3_tag};

  integer j;
  integer g;
  integer k;

  // beat flags
  always @(posedge clk) begin
    if (reset) begin
      s3_live <= 1'b0;
      s3_hit <= 1'b0;
      s4_live <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_live <= s2_valid & s2_enabled;
      s3_hit <= s2_beat_fail & in_region;
      s4_live <= s3_live;
      s4_valid <= s3_live & s3_hit;
    end
  end

  // lane crossbar, first half
  // a group of eight lanes comes from two neighbouring DQs in the ball
  // order, which keeps this half local to the group's pins
  always @(posedge clk) begin
    for (j = 0; j < 64; j = j + 1)
      for (g = 0; g < 8; g = g + 1)
        s3_candidates[8*j+g] <= s2_fail[{g[2:0], lane_map[6*j +: 3]}];
    s3_tag <= s2_tag;
  end

  // lane crossbar, second half
  // the candidates cross the slice and meet only an 8:1 mux before the
  // register at the destination
  always @(posedge clk)
    for (j = 0; j < 64; j = j + 1)
      s4_lanes[j] <= s3_candidates[{j[5:0], lane_map[6*j+3 +: 3]}];

  // address crossbar
  always @(posedge clk) begin
    for (k = 0; k < 7; k = k + 1)
      s4_row[k] <= tag_bits[addr_map[6*k +: 6]];
    for (k = 1; k < 10; k = k + 1)
      s4_group[k] <= tag_bits[addr_map[6*(k+17) +: 6]];
    for (k = 0; k < 2; k = k + 1)
      s4_beat[k] <= tag_bits[addr_map[6*(k+27) +: 6]];
  end

  assign busy = s3_live | s4_live;

endmodule
