// the slice as cervia_slice wires it, with the original and the mutated tally
// side by side and one copy of every other unit. The other units see the
// original's outputs, which is enough because every tally output is compared.
// The records and the pass/fail stage only feed counters and pins, so their
// counter inputs are free, as is the memories' read data.
module tally_idle_data (
  input  wire         clk,
  input  wire         test_mode,
  input  wire         cap_valid,
  input  wire [63:0]  cap_actual,
  input  wire [63:0]  cap_expect,
  input  wire [63:0]  cap_mask,
  input  wire [39:0]  cap_tag,
  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [13:0]  cfg_addr,
  input  wire [31:0]  cfg_wdata,
  input  wire [5:0]   event_sum,
  input  wire         record_sent,
  input  wire [5:0]   record_drop_count,
  input  wire [255:0] bank_read_data,
  input  wire [63:0]  tally_read_data,
  input  wire [63:0]  row_read_data
);

  reg first_cycle = 1'b1;

  always @(posedge clk)
    first_cycle <= 1'b0;

  wire reset = first_cycle;

  // configuration and counters
  wire         cfg_ack;
  wire         cfg_err;
  wire [31:0]  cfg_rdata;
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
  wire [5:0]   tally_drop_count;
  wire [5:0]   row_drop_count;

  wire         s1_valid;
  wire         s1_enabled;
  wire         s2_valid;
  wire         s2_enabled;
  wire         upd_valid;

  slice_regs u_regs (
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

  // capture and compare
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

  // descramble and encode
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

  // coalescing buffer
  wire [3:0]   read_valid;
  wire [31:0]  read_address;
  wire [15:0]  read_column;
  wire [255:0] merge_update;
  wire         coalesce_idle;

  coalesce u_coalesce (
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
  wire [3:0]   bank_enable;
  wire [3:0]   bank_write;
  wire [31:0]  bank_address;
  wire [255:0] bank_write_data;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      bank_pipe #(
        .BANK (b)
      ) u_bank_pipe (
        .clk            (clk),
        .reset          (reset),
        .read_valid     (read_valid[b]),
        .read_address   (read_address[8*b +: 8]),
        .read_column    (read_column[4*b +: 4]),
        .merge_update   (merge_update[64*b +: 64]),
        .clear_write    (sweep_active),
        .clear_address  (clear_address),
        .host_req       (host_req),
        .host_write     (host_write),
        .host_sel       (host_sel),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .host_ack       (bank_host_ack[b]),
        .host_rdata     (bank_host_rdata[64*b +: 64]),
        .ram_enable     (bank_enable[b]),
        .ram_write      (bank_write[b]),
        .ram_address    (bank_address[8*b +: 8]),
        .ram_write_data (bank_write_data[64*b +: 64]),
        .ram_read_data  (bank_read_data[64*b +: 64]),
        .event_mask     (event_mask[8*b +: 8]),
        .event_count    (event_count[4*b +: 4]),
        .event_first    (event_first[3*b +: 3]),
        .event_word     (event_word[10*b +: 10]),
        .event_column   (event_column[4*b +: 4]),
        .idle           (bank_idle[b])
      );
    end
  endgenerate

  // tally memory, original and mutant
  wire        tally_host_ack;
  wire [63:0] tally_host_rdata;
  wire        tally_idle;
  wire        tally_ram_enable;
  wire        tally_ram_write;
  wire [7:0]  tally_ram_address;
  wire [63:0] tally_ram_write_data;

  tally u_original (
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
    .ram_read_data    (tally_read_data),
    .tally_drop_count (tally_drop_count),
    .idle             (tally_idle)
  );

  wire        mutant_host_ack;
  wire [63:0] mutant_host_rdata;
  wire        mutant_idle;
  wire        mutant_ram_enable;
  wire        mutant_ram_write;
  wire [7:0]  mutant_ram_address;
  wire [63:0] mutant_ram_write_data;
  wire [5:0]  mutant_tally_drop_count;

  tally_mutant u_mutant (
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
    .host_ack         (mutant_host_ack),
    .host_rdata       (mutant_host_rdata),
    .ram_enable       (mutant_ram_enable),
    .ram_write        (mutant_ram_write),
    .ram_address      (mutant_ram_address),
    .ram_write_data   (mutant_ram_write_data),
    .ram_read_data    (tally_read_data),
    .tally_drop_count (mutant_tally_drop_count),
    .idle             (mutant_idle)
  );

  // row memory
  wire        row_host_ack;
  wire [63:0] row_host_rdata;
  wire        row_idle;
  wire        row_ram_enable;
  wire        row_ram_write;
  wire [6:0]  row_ram_address;
  wire [63:0] row_ram_write_data;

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
    .ram_read_data  (row_read_data),
    .row_drop_count (row_drop_count),
    .idle           (row_idle)
  );

  // host answer and idle
  assign host_ack = (|bank_host_ack) | tally_host_ack | row_host_ack;
  assign host_rdata = bank_host_rdata[63:0]
                    | bank_host_rdata[127:64]
                    | bank_host_rdata[191:128]
                    | bank_host_rdata[255:192]
                    | tally_host_rdata
                    | row_host_rdata;

  wire front_busy = (s1_valid & s1_enabled) | (s2_valid & s2_enabled) | descramble_busy | upd_valid;
  wire unit_idle = (&bank_idle) & tally_idle & row_idle;
  wire back_idle = coalesce_idle & unit_idle;
  wire mutant_back_idle = coalesce_idle & (&bank_idle) & mutant_idle & row_idle;

  assign pipeline_idle = back_idle & ~front_busy;
  wire mutant_pipeline_idle = mutant_back_idle & ~front_busy;

  wire pending;

  slice_rules u_rules (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .pending   (pending)
  );

  // quiet coalescer
  // a memory access or a clear is accepted only with capture disabled and the
  // pipeline idle, so no bank read leaves the coalescer until the access is
  // answered or the clear ends. The task quiet proves this with the idle and
  // host_ack of the banks, tally and row counter cut free, so it holds
  // whatever they do. The task idle cuts the coalescer and the front end free
  // instead and assumes it.
  wire clear_accept = u_regs.cmd_strobe & (u_regs.wdata[0] | u_regs.wdata[1]);
  wire quiet_needed = u_regs.host_start | clear_accept | host_req | u_regs.host_wait
                    | sweep_start | band_clear_start | sweep_active | band_clear_active;

  always @*
    if (!first_cycle) begin
`ifdef QUIET
      assert (!coalesce_idle || read_valid == 4'd0);
      assert (!quiet_needed || read_valid == 4'd0);
`elsif IDLE
      assume (!coalesce_idle || read_valid == 4'd0);
      assume (!quiet_needed || read_valid == 4'd0);
`endif
    end

  // the mutant's registers
  // they start equal to the original's, the task twins proves that they stay
  // equal, and the task idle ties them to the original's (tie_twins.tcl)
  wire twins = u_mutant.arrival_valid == u_original.arrival_valid
             && u_mutant.early_dropped == u_original.early_dropped
             && u_mutant.arrival_address == u_original.arrival_address
             && u_mutant.arrival_count == u_original.arrival_count
             && u_mutant.queue_valid == u_original.queue_valid
             && u_mutant.queue_head == u_original.queue_head
             && u_mutant.queue_used == u_original.queue_used
             && u_mutant.queue_dropped == u_original.queue_dropped
             && u_mutant.queue_address == u_original.queue_address
             && u_mutant.queue_count == u_original.queue_count
             && u_mutant.read_valid == u_original.read_valid
             && u_mutant.read_host == u_original.read_host
             && u_mutant.read_address == u_original.read_address
             && u_mutant.read_count == u_original.read_count
             && u_mutant.data_valid == u_original.data_valid
             && u_mutant.data_host == u_original.data_host
             && u_mutant.data_address == u_original.data_address
             && u_mutant.data_count == u_original.data_count
             && u_mutant.merge_valid == u_original.merge_valid
             && u_mutant.merge_host == u_original.merge_host
             && u_mutant.merge_forward == u_original.merge_forward
             && u_mutant.merge_address == u_original.merge_address
             && u_mutant.merge_count == u_original.merge_count
             && u_mutant.read_data == u_original.read_data
             && u_mutant.write_valid == u_original.write_valid
             && u_mutant.write_merge == u_original.write_merge
             && u_mutant.write_host == u_original.write_host
             && u_mutant.write_known == u_original.write_known
             && u_mutant.write_address == u_original.write_address
             && u_mutant.write_data == u_original.write_data;

  always @*
    if (first_cycle)
      assume (twins);
`ifdef TWINS
    else
      assert (twins);
`endif

`ifdef IDLE
  // outputs
  always @*
    if (!first_cycle) begin
      assert (mutant_pipeline_idle == pipeline_idle);
      assert (mutant_host_ack == tally_host_ack);
      assert (mutant_host_rdata == tally_host_rdata);
      assert (mutant_ram_enable == tally_ram_enable);
      assert (mutant_ram_write == tally_ram_write);
      assert (mutant_ram_address == tally_ram_address);
      assert (mutant_ram_write_data == tally_ram_write_data);
      assert (mutant_tally_drop_count == tally_drop_count);
    end
`endif

`ifdef REACH
  // the mutant's own idle does differ: the tally's data stage holds the only
  // update of the tally
  always @*
    if (!first_cycle)
      cover (mutant_idle != tally_idle);
`endif

endmodule
