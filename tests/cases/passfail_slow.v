module passfail (
  input  wire       clk,
  input  wire       reset,
  input  wire [3:0] slice_pf_valid,
  input  wire [3:0] slice_pf_fail,
  output reg        pf_valid,
  output reg        pf_fail
);

  // three more stages after the OR give eight cycles from pin to pin
  reg [3:0] valid_near;
  reg [3:0] fail_near;
  reg [2:0] valid_late;
  reg [2:0] fail_late;

  always @(posedge clk)
    if (reset) begin
      valid_near <= 4'd0;
      fail_near <= 4'd0;
      valid_late <= 3'd0;
      fail_late <= 3'd0;
      pf_valid <= 1'b0;
      pf_fail <= 1'b0;
    end else begin
      valid_near <= slice_pf_valid;
      fail_near <= slice_pf_valid & slice_pf_fail;
      valid_late <= {valid_late[1:0], |valid_near};
      fail_late <= {fail_late[1:0], |fail_near};
      pf_valid <= valid_late[2];
      pf_fail <= fail_late[2];
    end

endmodule
