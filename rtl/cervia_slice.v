module cervia_slice #(
  parameter COALESCE_ENTRIES = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]  scan_out,
  input  wire        test_mode,

  input  wire        cap_valid,
  input  wire [63:0] cap_actual,
  input  wire [63:0] cap_expect,
  input  wire [63:0] cap_mask,
  input  wire [39:0] cap_tag,

  output wire        pf_valid,
  output wire        pf_fail,

  output wire        rec_valid,
  output wire [63:0] rec_data,
  input  wire        rec_credit,

  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [13:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire        cfg_err,
  output wire [31:0] cfg_rdata
);

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // reset register
  reg reset;

  always @(posedge clk)
    reset <= ~rst_n;

  // configuration and counters
  wire         capture_enable;
  wire [383:0] lane_map;
  wire [173:0] addr_map;
  wire [39:0]  region_mask;
  wire [39:0]  region_match;
  wire         sweep_start;
  wire         band_clear_start;
  wire         counters_clear;
  wire         host_req;
  wire         host_write;
  wire [1:0]   host_sel;
  wire [9:0]   host_addr;
  wire [63:0]  host_wdata;
  wire         host_ack;
  wire [63:0]  host_rdata;
  wire         sweep_active;
  wire         band_clear_active;
  wire         pipeline_idle;
  wire         coalesce_drop;
  wire [5:0]   event_sum;
  wire [5:0]   tally_drop_count;
  wire [5:0]   row_drop_count;
  wire         record_sent;
  wire [5:0]   record_drop_count;

  wire         s1_valid;
  wire         s1_enabled;
  wire         s2_valid;
  wire         s2_enabled;
  wire         upd_valid;

  slice_regs #(
    .COALESCE_ENTRIES (COALESCE_ENTRIES)
  ) u_regs (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_err           (cfg_err),
    .cfg_rdata         (cfg_rdata),
    .capture_enable    (capture_enable),
    .lane_map          (lane_map),
    .addr_map          (addr_map),
    .region_mask       (region_mask),
    .region_match      (region_match),
    .sweep_start       (sweep_start),
    .band_clear_start  (band_clear_start),
    .counters_clear    (counters_clear),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_sel          (host_sel),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack),
    .host_rdata        (host_rdata),
    .sweep_active      (sweep_active),
    .band_clear_active (band_clear_active),
    .pipeline_idle     (pipeline_idle),
    .beat_sampled      (s2_valid & s2_enabled),
    .beat_applied      (upd_valid),
    .coalesce_drop     (coalesce_drop),
    .event_count       (event_sum),
    .tally_drop_count  (tally_drop_count),
    .row_drop_count    (row_drop_count),
    .record_sent       (record_sent),
    .record_drop_count (record_drop_count)
  );

  // stage 1, capture
  wire [63:0] s1_actual;
  wire [63:0] s1_expect;
  wire [63:0] s1_mask;
  wire [39:0] s1_tag;

  capture u_capture (
    .clk            (clk),
    .reset          (reset),
    .capture_enable (capture_enable),
    .cap_valid      (cap_valid),
    .cap_actual     (cap_actual),
    .cap_expect     (cap_expect),
    .cap_mask       (cap_mask),
    .cap_tag        (cap_tag),
    .s1_valid       (s1_valid),
    .s1_enabled     (s1_enabled),
    .s1_actual      (s1_actual),
    .s1_expect      (s1_expect),
    .s1_mask        (s1_mask),
    .s1_tag         (s1_tag)
  );

  // stage 2, compare
  wire [63:0] s2_fail;
  wire        s2_beat_fail;
  wire [39:0] s2_tag;

  compare u_compare (
    .clk          (clk),
    .reset        (reset),
    .s1_valid     (s1_valid),
    .s1_enabled   (s1_enabled),
    .s1_actual    (s1_actual),
    .s1_expect    (s1_expect),
    .s1_mask      (s1_mask),
    .s1_tag       (s1_tag),
    .s2_valid     (s2_valid),
    .s2_enabled   (s2_enabled),
    .s2_fail      (s2_fail),
    .s2_beat_fail (s2_beat_fail),
    .s2_tag       (s2_tag)
  );

  // stage 3, pass/fail
  passfail_out u_passfail (
    .clk          (clk),
    .reset        (reset),
    .s2_valid     (s2_valid),
    .s2_beat_fail (s2_beat_fail),
    .pf_valid     (pf_valid),
    .pf_fail      (pf_fail)
  );

  // stages 3 and 4, descramble
  wire        s4_valid;
  wire [63:0] s4_lanes;
  wire [6:0]  s4_row;
  wire [9:1]  s4_group;
  wire [1:0]  s4_beat;
  wire        descramble_busy;

  descramble u_descramble (
    .clk          (clk),
    .reset        (reset),
    .s2_valid     (s2_valid),
    .s2_enabled   (s2_enabled),
    .s2_fail      (s2_fail),
    .s2_beat_fail (s2_beat_fail),
    .s2_tag       (s2_tag),
    .lane_map     (lane_map),
    .addr_map     (addr_map),
    .region_mask  (region_mask),
    .region_match (region_match),
    .s4_valid     (s4_valid),
    .s4_lanes     (s4_lanes),
    .s4_row       (s4_row),
    .s4_group     (s4_group),
    .s4_beat      (s4_beat),
    .busy         (descramble_busy)
  );

  // stage 5, encode
  wire [9:0]  upd_word;
  wire [3:0]  upd_column;
  wire [1:0]  upd_slot;
  wire [15:0] upd_code;

  encode u_encode (
    .clk        (clk),
    .reset      (reset),
    .s4_valid   (s4_valid),
    .s4_lanes   (s4_lanes),
    .s4_row     (s4_row),
    .s4_group   (s4_group),
    .s4_beat    (s4_beat),
    .upd_valid  (upd_valid),
    .upd_word   (upd_word),
    .upd_column (upd_column),
    .upd_slot   (upd_slot),
    .upd_code   (upd_code)
  );

  // stage 6, coalescing buffer
  wire [3:0]   read_valid;
  wire [31:0]  read_address;
  wire [15:0]  read_column;
  wire [255:0] merge_update;
  wire         coalesce_idle;

  coalesce #(
    .ENTRIES (COALESCE_ENTRIES)
  ) u_coalesce (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .upd_valid     (upd_valid),
    .upd_word      (upd_word),
    .upd_column    (upd_column),
    .upd_slot      (upd_slot),
    .upd_code      (upd_code),
    .coalesce_drop (coalesce_drop),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_column   (read_column),
    .merge_update  (merge_update),
    .idle          (coalesce_idle)
  );

  // clearing sequencer
  wire       row_clear;
  wire [7:0] clear_address;

  sweep u_sweep (
    .clk               (clk),
    .reset             (reset),
    .sweep_start       (sweep_start),
    .band_clear_start  (band_clear_start),
    .sweep_active      (sweep_active),
    .band_clear_active (band_clear_active),
    .row_clear         (row_clear),
    .clear_address     (clear_address)
  );

  // state banks
  wire [3:0]   bank_host_ack;
  wire [255:0] bank_host_rdata;
  wire [3:0]   bank_idle;
  wire [31:0]  event_mask;
  wire [15:0]  event_count;
  wire [11:0]  event_first;
  wire [39:0]  event_word;
  wire [15:0]  event_column;

  wire        bank0_enable;
  wire        bank0_write;
  wire [7:0]  bank0_address;
  wire [63:0] bank0_write_data;
  wire [63:0] bank0_read_data;

  bank_pipe #(
    .BANK (2'd0)
  ) u_bank_pipe0 (
    .clk            (clk),
    .reset          (reset),
    .read_valid     (read_valid[0]),
    .read_address   (read_address[7:0]),
    .read_column    (read_column[3:0]),
    .merge_update   (merge_update[63:0]),
    .clear_write    (sweep_active),
    .clear_address  (clear_address),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_sel       (host_sel),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (bank_host_ack[0]),
    .host_rdata     (bank_host_rdata[63:0]),
    .ram_enable     (bank0_enable),
    .ram_write      (bank0_write),
    .ram_address    (bank0_address),
    .ram_write_data (bank0_write_data),
    .ram_read_data  (bank0_read_data),
    .event_mask     (event_mask[7:0]),
    .event_count    (event_count[3:0]),
    .event_first    (event_first[2:0]),
    .event_word     (event_word[9:0]),
    .event_column   (event_column[3:0]),
    .idle           (bank_idle[0])
  );

  sram_256x64 u_bank0 (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (bank0_write_data),
    .read_data    (bank0_read_data)
  );

  wire        bank1_enable;
  wire        bank1_write;
  wire [7:0]  bank1_address;
  wire [63:0] bank1_write_data;
  wire [63:0] bank1_read_data;

  bank_pipe #(
    .BANK (2'd1)
  ) u_bank_pipe1 (
    .clk            (clk),
    .reset          (reset),
    .read_valid     (read_valid[1]),
    .read_address   (read_address[15:8]),
    .read_column    (read_column[7:4]),
    .merge_update   (merge_update[127:64]),
    .clear_write    (sweep_active),
    .clear_address  (clear_address),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_sel       (host_sel),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (bank_host_ack[1]),
    .host_rdata     (bank_host_rdata[127:64]),
    .ram_enable     (bank1_enable),
    .ram_write      (bank1_write),
    .ram_address    (bank1_address),
    .ram_write_data (bank1_write_data),
    .ram_read_data  (bank1_read_data),
    .event_mask     (event_mask[15:8]),
    .event_count    (event_count[7:4]),
    .event_first    (event_first[5:3]),
    .event_word     (event_word[19:10]),
    .event_column   (event_column[7:4]),
    .idle           (bank_idle[1])
  );

  sram_256x64 u_bank1 (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (bank1_write_data),
    .read_data    (bank1_read_data)
  );

  wire        bank2_enable;
  wire        bank2_write;
  wire [7:0]  bank2_address;
  wire [63:0] bank2_write_data;
  wire [63:0] bank2_read_data;

  bank_pipe #(
    .BANK (2'd2)
  ) u_bank_pipe2 (
    .clk            (clk),
    .reset          (reset),
    .read_valid     (read_valid[2]),
    .read_address   (read_address[23:16]),
    .read_column    (read_column[11:8]),
    .merge_update   (merge_update[191:128]),
    .clear_write    (sweep_active),
    .clear_address  (clear_address),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_sel       (host_sel),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (bank_host_ack[2]),
    .host_rdata     (bank_host_rdata[191:128]),
    .ram_enable     (bank2_enable),
    .ram_write      (bank2_write),
    .ram_address    (bank2_address),
    .ram_write_data (bank2_write_data),
    .ram_read_data  (bank2_read_data),
    .event_mask     (event_mask[23:16]),
    .event_count    (event_count[11:8]),
    .event_first    (event_first[8:6]),
    .event_word     (event_word[29:20]),
    .event_column   (event_column[11:8]),
    .idle           (bank_idle[2])
  );

  sram_256x64 u_bank2 (
    .clk          (clk),
    .enable       (bank2_enable),
    .write_enable (bank2_write),
    .address      (bank2_address),
    .write_data   (bank2_write_data),
    .read_data    (bank2_read_data)
  );

  wire        bank3_enable;
  wire        bank3_write;
  wire [7:0]  bank3_address;
  wire [63:0] bank3_write_data;
  wire [63:0] bank3_read_data;

  bank_pipe #(
    .BANK (2'd3)
  ) u_bank_pipe3 (
    .clk            (clk),
    .reset          (reset),
    .read_valid     (read_valid[3]),
    .read_address   (read_address[31:24]),
    .read_column    (read_column[15:12]),
    .merge_update   (merge_update[255:192]),
    .clear_write    (sweep_active),
    .clear_address  (clear_address),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_sel       (host_sel),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (bank_host_ack[3]),
    .host_rdata     (bank_host_rdata[255:192]),
    .ram_enable     (bank3_enable),
    .ram_write      (bank3_write),
    .ram_address    (bank3_address),
    .ram_write_data (bank3_write_data),
    .ram_read_data  (bank3_read_data),
    .event_mask     (event_mask[31:24]),
    .event_count    (event_count[15:12]),
    .event_first    (event_first[11:9]),
    .event_word     (event_word[39:30]),
    .event_column   (event_column[15:12]),
    .idle           (bank_idle[3])
  );

  sram_256x64 u_bank3 (
    .clk          (clk),
    .enable       (bank3_enable),
    .write_enable (bank3_write),
    .address      (bank3_address),
    .write_data   (bank3_write_data),
    .read_data    (bank3_read_data)
  );

  // tally memory
  wire        tally_host_ack;
  wire [63:0] tally_host_rdata;
  wire        tally_idle;
  wire        tally_ram_enable;
  wire        tally_ram_write;
  wire [7:0]  tally_ram_address;
  wire [63:0] tally_ram_write_data;
  wire [63:0] tally_ram_read_data;

  tally u_tally_update (
    .clk              (clk),
    .reset            (reset),
    .event_mask       (event_mask),
    .event_word       (event_word),
    .event_column     (event_column),
    .clear_write      (band_clear_active),
    .clear_address    (clear_address),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_sel         (host_sel),
    .host_addr        (host_addr[7:0]),
    .host_wdata       (host_wdata),
    .host_ack         (tally_host_ack),
    .host_rdata       (tally_host_rdata),
    .ram_enable       (tally_ram_enable),
    .ram_write        (tally_ram_write),
    .ram_address      (tally_ram_address),
    .ram_write_data   (tally_ram_write_data),
    .ram_read_data    (tally_ram_read_data),
    .tally_drop_count (tally_drop_count),
    .idle             (tally_idle)
  );

  sram_256x64 u_tally (
    .clk          (clk),
    .enable       (tally_ram_enable),
    .write_enable (tally_ram_write),
    .address      (tally_ram_address),
    .write_data   (tally_ram_write_data),
    .read_data    (tally_ram_read_data)
  );

  // row memory
  wire        row_host_ack;
  wire [63:0] row_host_rdata;
  wire        row_idle;
  wire        row_ram_enable;
  wire        row_ram_write;
  wire [6:0]  row_ram_address;
  wire [63:0] row_ram_write_data;
  wire [63:0] row_ram_read_data;

  rowcount u_row_update (
    .clk            (clk),
    .reset          (reset),
    .event_count    (event_count),
    .event_first    (event_first),
    .event_word     (event_word),
    .event_column   (event_column),
    .clear_write    (row_clear),
    .clear_address  (clear_address[6:0]),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_sel       (host_sel),
    .host_addr      (host_addr[6:0]),
    .host_wdata     (host_wdata),
    .host_ack       (row_host_ack),
    .host_rdata     (row_host_rdata),
    .ram_enable     (row_ram_enable),
    .ram_write      (row_ram_write),
    .ram_address    (row_ram_address),
    .ram_write_data (row_ram_write_data),
    .ram_read_data  (row_ram_read_data),
    .row_drop_count (row_drop_count),
    .idle           (row_idle)
  );

  sram_128x64 u_rowmem (
    .clk          (clk),
    .enable       (row_ram_enable),
    .write_enable (row_ram_write),
    .address      (row_ram_address),
    .write_data   (row_ram_write_data),
    .read_data    (row_ram_read_data)
  );

  // fail records
  records u_records (
    .clk               (clk),
    .reset             (reset),
    .counters_clear    (counters_clear),
    .event_mask        (event_mask),
    .event_count       (event_count),
    .event_word        (event_word),
    .event_column      (event_column),
    .rec_credit        (rec_credit),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .record_sent       (record_sent),
    .event_sum         (event_sum),
    .record_drop_count (record_drop_count)
  );

  // host answer
  // exactly one unit answers a request, and the others drive zero
  assign host_ack = (|bank_host_ack) | tally_host_ack | row_host_ack;
  assign host_rdata = bank_host_rdata[63:0]
                    | bank_host_rdata[127:64]
                    | bank_host_rdata[191:128]
                    | bank_host_rdata[255:192]
                    | tally_host_rdata
                    | row_host_rdata;

  // idle
  wire front_busy = (s1_valid & s1_enabled) | (s2_valid & s2_enabled) | descramble_busy | upd_valid;
  wire back_idle = coalesce_idle & (&bank_idle) & tally_idle & row_idle;

  assign pipeline_idle = back_idle & ~front_busy;

endmodule
