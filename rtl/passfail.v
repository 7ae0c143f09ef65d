module passfail (
  input  wire       clk,
  input  wire       reset,
  input  wire [3:0] slice_pf_valid,
  input  wire [3:0] slice_pf_fail,
  output reg        pf_valid,
  output reg        pf_fail
);

  // stage 4, one register near each slice
  reg [3:0] valid_near;
  reg [3:0] fail_near;

  always @(posedge clk)
    if (reset) begin
      valid_near <= 4'd0;
      fail_near <= 4'd0;
      pf_valid <= 1'b0;
      pf_fail <= 1'b0;
    end else begin
      valid_near <= slice_pf_valid;
      fail_near <= slice_pf_valid & slice_pf_fail;
      pf_valid <= |valid_near;
      pf_fail <= |fail_near;
    end

endmodule
