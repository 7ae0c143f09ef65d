module encode (
  input  wire        clk,
  input  wire        reset,
  input  wire        s4_valid,
  input  wire [63:0] s4_lanes,
  input  wire [6:0]  s4_row,
  input  wire [9:1]  s4_group,
  input  wire [1:0]  s4_beat,
  output reg         upd_valid,
  output reg  [9:0]  upd_word,
  output reg  [3:0]  upd_column,
  output reg  [1:0]  upd_slot,
  output reg  [15:0] upd_code
);

  // update code of one codeword
  function [7:0] codeword_code;
    input [31:0] fail;
    input [1:0]  beat;
    reg   [31:0] any;
    reg   [31:0] more;
    reg   [4:0]  position;
    integer width;
    integer i;
    begin
      // pairwise tree of any and two-or-more, built in place
      // node i of a level is written after nodes 2i and 2i+1 below it are read
      any = fail;
      more = 32'd0;
      for (width = 16; width > 0; width = width / 2)
        for (i = 0; i < width; i = i + 1) begin
          more[i] = more[2*i] | more[2*i+1] | (any[2*i] & any[2*i+1]);
          any[i] = any[2*i] | any[2*i+1];
        end

      // position of a single failing bit
      position = 5'd0;
      for (i = 0; i < 32; i = i + 1)
        if (fail[i])
          position = position | i[4:0];

      if (more[0])
        codeword_code = 8'h40;
      else if (any[0])
        codeword_code = {1'b1, beat, position};
      else
        codeword_code = 8'h00;
    end
  endfunction

  always @(posedge clk) begin
    if (reset)
      upd_valid <= 1'b0;
    else
      upd_valid <= s4_valid;
  end

  always @(posedge clk) begin
    upd_word <= {s4_row, s4_group[5:3]};
    upd_column <= s4_group[9:6];
    upd_slot <= s4_group[2:1];
    upd_code[7:0] <= codeword_code(s4_lanes[31:0], s4_beat);
    upd_code[15:8] <= codeword_code(s4_lanes[63:32], s4_beat);
  end

endmodule
