// one slice with free ports in functional mode, its memories and fail
// records cut as in the top's proof. rst_n is free in every cycle, so the
// rule holds under any reset sequence that the top can give.
module slice_idle (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cap_valid,
  input  wire [63:0] cap_actual,
  input  wire [63:0] cap_expect,
  input  wire [63:0] cap_mask,
  input  wire [39:0] cap_tag,
  input  wire        rec_credit,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [13:0] cfg_addr,
  input  wire [31:0] cfg_wdata
);

  wire [3:0]  scan_out;
  wire        pf_valid;
  wire        pf_fail;
  wire        rec_valid;
  wire [63:0] rec_data;
  wire        cfg_ack;
  wire        cfg_err;
  wire [31:0] cfg_rdata;

  cervia_slice u_slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .cap_valid  (cap_valid),
    .cap_actual (cap_actual),
    .cap_expect (cap_expect),
    .cap_mask   (cap_mask),
    .cap_tag    (cap_tag),
    .pf_valid   (pf_valid),
    .pf_fail    (pf_fail),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_credit (rec_credit),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata)
  );

  idle_rule #(
    .PROVE (1)
  ) u_idle_rule (
    .clk           (clk),
    .reset         (u_slice.reset),
    .s1_valid      (u_slice.s1_valid),
    .s1_enabled    (u_slice.s1_enabled),
    .pipeline_idle (u_slice.pipeline_idle)
  );

endmodule
