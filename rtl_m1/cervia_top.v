module cervia_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hclk,
  // hresetn is a timed synchronous reset for the ahb slave and also the
  // asynchronous input of its synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  wire        hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [19:0] scan_in,
  output wire [19:0] scan_out,
  input  wire        cap0_valid,
  input  wire [63:0] cap0_actual,
  input  wire [63:0] cap0_expect,
  input  wire [63:0] cap0_mask,
  input  wire [39:0] cap0_tag,
  input  wire        cap1_valid,
  input  wire [63:0] cap1_actual,
  input  wire [63:0] cap1_expect,
  input  wire [63:0] cap1_mask,
  input  wire [39:0] cap1_tag,
  input  wire        cap2_valid,
  input  wire [63:0] cap2_actual,
  input  wire [63:0] cap2_expect,
  input  wire [63:0] cap2_mask,
  input  wire [39:0] cap2_tag,
  input  wire        cap3_valid,
  input  wire [63:0] cap3_actual,
  input  wire [63:0] cap3_expect,
  input  wire [63:0] cap3_mask,
  input  wire [39:0] cap3_tag,
  output wire        pf_valid,
  output wire        pf_fail,
  output wire        rec_valid,
  output wire [63:0] rec_data,
  input  wire        rec_ready,
  input  wire        ahb_hsel,
  input  wire [31:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [2:0]  ahb_hburst,
  input  wire [3:0]  ahb_hprot,
  input  wire        ahb_hmastlock,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire        irq
);

  // burst, protection and lock carry nothing for this slave
  wire unused_ahb = ^{ahb_hburst, ahb_hprot, ahb_hmastlock, scan_in[19:16]};

  // resets
  wire       clk_reset;
  wire       bridge_reset;
  wire       clk_reset_seen;
  wire [3:0] slice_rst_n;

  reset_sync u_reset_sync (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .clk_reset      (clk_reset),
    .bridge_reset   (bridge_reset),
    .clk_reset_seen (clk_reset_seen),
    .slice_rst_n    (slice_rst_n)
  );

  // ahb-lite and the bridge
  wire        bridge_ready;
  wire        bridge_busy;
  wire        bridge_start;
  wire [16:0] bridge_address;
  wire        bridge_write;
  wire [31:0] bridge_wdata;
  wire        bridge_done;
  wire        bridge_error;
  wire [31:0] bridge_rdata;

  ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hrdata         (ahb_hrdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .clk_reset_seen (clk_reset_seen),
    .bridge_ready   (bridge_ready),
    .bridge_busy    (bridge_busy),
    .bridge_start   (bridge_start),
    .bridge_address (bridge_address),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_error   (bridge_error),
    .bridge_rdata   (bridge_rdata)
  );

  wire        host_req;
  wire        host_write;
  wire [16:0] host_address;
  wire [31:0] host_wdata;
  wire        host_ack;
  wire        host_error;
  wire [31:0] host_rdata;

  cfg_bridge u_cfg_bridge (
    .hclk           (hclk),
    .bridge_reset   (bridge_reset),
    .clk_reset_seen (clk_reset_seen),
    .start          (bridge_start),
    .address        (bridge_address),
    .write          (bridge_write),
    .wdata          (bridge_wdata),
    .ready          (bridge_ready),
    .busy           (bridge_busy),
    .done           (bridge_done),
    .error          (bridge_error),
    .rdata          (bridge_rdata),
    .clk            (clk),
    .clk_reset      (clk_reset),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_error     (host_error),
    .host_rdata     (host_rdata)
  );

  // host answers, one target a request
  wire        regs_ack;
  wire        regs_error;
  wire [31:0] regs_rdata;
  wire        table_ack;
  wire        table_error;
  wire [31:0] table_rdata;
  wire        bus_ack;
  wire        bus_error;
  wire [31:0] bus_rdata;

  assign host_ack = regs_ack | table_ack | bus_ack;
  assign host_error = (regs_ack & regs_error) | (table_ack & table_error) | (bus_ack & bus_error);
  assign host_rdata = ({32{regs_ack}} & regs_rdata) | ({32{table_ack}} & table_rdata) | ({32{bus_ack}} & bus_rdata);

  // registers and solver
  wire        row_pass;
  wire        column_pass;
  wire        table_clear;
  wire [7:0]  spare_rows;
  wire [7:0]  spare_cols;
  wire [7:0]  band;
  wire        solver_busy;
  wire [15:0] solver_status;
  wire [15:0] not_placed;
  wire [8:0]  next_free;
  wire [63:0] used_rows;
  wire [63:0] used_columns;
  wire        solver_done;
  wire        solver_failed;
  wire        solver_pass_column;
  wire        solver_pass_clear;
  wire        irq_clk;

  top_regs u_top_regs (
    .clk           (clk),
    .reset         (clk_reset),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_address  (host_address),
    .host_wdata    (host_wdata),
    .regs_ack      (regs_ack),
    .regs_error    (regs_error),
    .regs_rdata    (regs_rdata),
    .row_pass      (row_pass),
    .column_pass   (column_pass),
    .table_clear   (table_clear),
    .spare_rows    (spare_rows),
    .spare_cols    (spare_cols),
    .band          (band),
    .solver_busy   (solver_busy),
    .solver_status (solver_status),
    .not_placed    (not_placed),
    .next_free     (next_free),
    .used_rows     (used_rows),
    .used_columns  (used_columns),
    .solver_done   (solver_done),
    .solver_failed (solver_failed),
    .solver_column (solver_pass_column),
    .solver_clear  (solver_pass_clear),
    .irq           (irq_clk)
  );

  bit_sync u_irq_sync (
    .clk (hclk),
    .d   (irq_clk),
    .q   (irq)
  );

  wire        solver_slice_req;
  wire [1:0]  solver_slice_select;
  wire        solver_slice_write;
  wire [13:0] solver_slice_address;
  wire [31:0] solver_slice_wdata;
  wire        solver_slice_ack;
  wire        solver_slice_error;
  wire [31:0] solver_slice_rdata;
  wire        solver_table_enable;
  wire        solver_table_write;
  wire [7:0]  solver_table_address;
  wire [31:0] solver_table_wdata;
  wire        solver_table_valid;
  wire [31:0] solver_table_rdata;

  solver u_solver (
    .clk           (clk),
    .reset         (clk_reset),
    .row_pass      (row_pass),
    .column_pass   (column_pass),
    .table_clear   (table_clear),
    .spare_rows    (spare_rows),
    .spare_cols    (spare_cols),
    .band          (band),
    .busy          (solver_busy),
    .status        (solver_status),
    .not_placed    (not_placed),
    .next_free     (next_free),
    .used_rows     (used_rows),
    .used_columns  (used_columns),
    .done_event    (solver_done),
    .error_event   (solver_failed),
    .pass_column   (solver_pass_column),
    .pass_clear    (solver_pass_clear),
    .slice_req     (solver_slice_req),
    .slice_select  (solver_slice_select),
    .slice_write   (solver_slice_write),
    .slice_address (solver_slice_address),
    .slice_wdata   (solver_slice_wdata),
    .slice_ack     (solver_slice_ack),
    .slice_error   (solver_slice_error),
    .slice_rdata   (solver_slice_rdata),
    .table_enable  (solver_table_enable),
    .table_write   (solver_table_write),
    .table_address (solver_table_address),
    .table_wdata   (solver_table_wdata),
    .table_valid   (solver_table_valid),
    .table_rdata   (solver_table_rdata)
  );

  repair_table u_repair_table (
    .clk            (clk),
    .reset          (clk_reset),
    .solver_busy    (solver_busy),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .table_ack      (table_ack),
    .table_error    (table_error),
    .table_rdata    (table_rdata),
    .solver_enable  (solver_table_enable),
    .solver_write   (solver_table_write),
    .solver_address (solver_table_address),
    .solver_wdata   (solver_table_wdata),
    .solver_valid   (solver_table_valid),
    .solver_rdata   (solver_table_rdata)
  );

  // slice configuration
  wire [3:0]   cfg_req;
  wire [3:0]   cfg_write;
  wire [55:0]  cfg_addr;
  wire [127:0] cfg_wdata;
  wire [3:0]   cfg_ack;
  wire [3:0]   cfg_err;
  wire [127:0] cfg_rdata;

  slice_bus u_slice_bus (
    .clk            (clk),
    .reset          (clk_reset),
    .solver_busy    (solver_busy),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .bus_ack        (bus_ack),
    .bus_error      (bus_error),
    .bus_rdata      (bus_rdata),
    .solver_req     (solver_slice_req),
    .solver_select  (solver_slice_select),
    .solver_write   (solver_slice_write),
    .solver_address (solver_slice_address),
    .solver_wdata   (solver_slice_wdata),
    .solver_ack     (solver_slice_ack),
    .solver_error   (solver_slice_error),
    .solver_rdata   (solver_slice_rdata),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata)
  );

  // pass/fail
  wire [3:0] slice_pf_valid;
  wire [3:0] slice_pf_fail;

  passfail u_passfail (
    .clk            (clk),
    .reset          (clk_reset),
    .slice_pf_valid (slice_pf_valid),
    .slice_pf_fail  (slice_pf_fail),
    .pf_valid       (pf_valid),
    .pf_fail        (pf_fail)
  );

  // fail records
  wire [3:0]   slice_rec_valid;
  wire [255:0] slice_rec_data;
  wire [3:0]   rec_credit;
  wire         record_freed;
  wire         record_write_valid;
  wire [63:0]  record_write_data;

  record_mux u_record_mux (
    .clk             (clk),
    .reset           (clk_reset),
    .slice_rec_valid (slice_rec_valid),
    .slice_rec_data  (slice_rec_data),
    .credit          (rec_credit),
    .freed           (record_freed),
    .write_valid     (record_write_valid),
    .write_data      (record_write_data)
  );

  record_fifo u_record_fifo (
    .clk         (clk),
    .reset       (clk_reset),
    .write_valid (record_write_valid),
    .write_data  (record_write_data),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .freed       (record_freed)
  );

  // the top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;

  cervia_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .cap_valid  (cap0_valid),
    .cap_actual (cap0_actual),
    .cap_expect (cap0_expect),
    .cap_mask   (cap0_mask),
    .cap_tag    (cap0_tag),
    .pf_valid   (slice_pf_valid[0]),
    .pf_fail    (slice_pf_fail[0]),
    .rec_valid  (slice_rec_valid[0]),
    .rec_data   (slice_rec_data[63:0]),
    .rec_credit (rec_credit[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[13:0]),
    .cfg_wdata  (cfg_wdata[31:0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_err    (cfg_err[0]),
    .cfg_rdata  (cfg_rdata[31:0])
  );

  cervia_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .cap_valid  (cap1_valid),
    .cap_actual (cap1_actual),
    .cap_expect (cap1_expect),
    .cap_mask   (cap1_mask),
    .cap_tag    (cap1_tag),
    .pf_valid   (slice_pf_valid[1]),
    .pf_fail    (slice_pf_fail[1]),
    .rec_valid  (slice_rec_valid[1]),
    .rec_data   (slice_rec_data[127:64]),
    .rec_credit (rec_credit[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[27:14]),
    .cfg_wdata  (cfg_wdata[63:32]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_err    (cfg_err[1]),
    .cfg_rdata  (cfg_rdata[63:32])
  );

  cervia_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .cap_valid  (cap2_valid),
    .cap_actual (cap2_actual),
    .cap_expect (cap2_expect),
    .cap_mask   (cap2_mask),
    .cap_tag    (cap2_tag),
    .pf_valid   (slice_pf_valid[2]),
    .pf_fail    (slice_pf_fail[2]),
    .rec_valid  (slice_rec_valid[2]),
    .rec_data   (slice_rec_data[191:128]),
    .rec_credit (rec_credit[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[41:28]),
    .cfg_wdata  (cfg_wdata[95:64]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_err    (cfg_err[2]),
    .cfg_rdata  (cfg_rdata[95:64])
  );

  cervia_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .cap_valid  (cap3_valid),
    .cap_actual (cap3_actual),
    .cap_expect (cap3_expect),
    .cap_mask   (cap3_mask),
    .cap_tag    (cap3_tag),
    .pf_valid   (slice_pf_valid[3]),
    .pf_fail    (slice_pf_fail[3]),
    .rec_valid  (slice_rec_valid[3]),
    .rec_data   (slice_rec_data[255:192]),
    .rec_credit (rec_credit[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[55:42]),
    .cfg_wdata  (cfg_wdata[127:96]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_err    (cfg_err[3]),
    .cfg_rdata  (cfg_rdata[127:96])
  );

endmodule
