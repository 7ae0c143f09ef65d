// registers and row counter, wired as in cervia_slice
module rowcount_host_read_group #(
  parameter MUTANT = 0
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_mode,
  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [13:0]  cfg_addr,
  input  wire [31:0]  cfg_wdata,
  input  wire         sweep_active,
  input  wire         band_clear_active,
  input  wire         row_clear,
  input  wire [7:0]   clear_address,
  input  wire         beat_sampled,
  input  wire         beat_applied,
  input  wire         coalesce_drop,
  input  wire [5:0]   event_sum,
  input  wire [5:0]   tally_drop_count,
  input  wire         record_sent,
  input  wire [5:0]   record_drop_count,
  input  wire         neighbour_ack,
  input  wire [63:0]  neighbour_rdata,
  input  wire         neighbour_idle,
  input  wire [15:0]  event_count,
  input  wire [11:0]  event_first,
  input  wire [39:0]  event_word,
  input  wire [15:0]  event_column,
  input  wire [63:0]  ram_read_data,
  output wire         cfg_ack,
  output wire         cfg_err,
  output wire [31:0]  cfg_rdata,
  output wire         capture_enable,
  output wire [383:0] lane_map,
  output wire [173:0] addr_map,
  output wire [39:0]  region_mask,
  output wire [39:0]  region_match,
  output wire         sweep_start,
  output wire         band_clear_start,
  output wire         counters_clear,
  output wire         host_req,
  output wire         host_write,
  output wire [1:0]   host_sel,
  output wire [9:0]   host_addr,
  output wire [63:0]  host_wdata,
  output wire         ram_enable,
  output wire         ram_write,
  output wire [6:0]   ram_address,
  output wire [63:0]  ram_write_data
);

  wire        row_ack;
  wire [63:0] row_rdata;
  wire        row_idle;
  wire [5:0]  row_drop_count;

  `define REGS_PORTS \
    .*, \
    .event_count   (event_sum), \
    .host_ack      (row_ack | neighbour_ack), \
    .host_rdata    (row_rdata | neighbour_rdata), \
    .pipeline_idle (row_idle & neighbour_idle)

  `define ROW_PORTS \
    .*, \
    .clear_write   (row_clear), \
    .clear_address (clear_address[6:0]), \
    .host_addr     (host_addr[6:0]), \
    .host_ack      (row_ack), \
    .host_rdata    (row_rdata), \
    .idle          (row_idle)

  if (MUTANT) begin : g_unit
    slice_regs_mutant u_regs (`REGS_PORTS);
    rowcount_mutant u_row_update (`ROW_PORTS);
  end else begin : g_unit
    slice_regs u_regs (`REGS_PORTS);
    rowcount u_row_update (`ROW_PORTS);
  end

endmodule

// the registers and the row counter are doubled, because the mutant's extra
// host_ack is only masked in the registers. The sweep sequencer and the four
// banks are single copies driven by the original, which is enough because
// every output of the doubled units toward them is compared. The tally,
// coalescing buffer and front end are left free.
module rowcount_host_read (
  input  wire         clk,
  input  wire         test_mode,
  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [13:0]  cfg_addr,
  input  wire [31:0]  cfg_wdata,
  input  wire         beat_sampled,
  input  wire         beat_applied,
  input  wire         coalesce_drop,
  input  wire [5:0]   event_sum,
  input  wire [5:0]   tally_drop_count,
  input  wire         record_sent,
  input  wire [5:0]   record_drop_count,
  input  wire         tally_ack,
  input  wire [63:0]  tally_rdata,
  input  wire         other_idle,
  input  wire [3:0]   read_valid,
  input  wire [31:0]  read_address,
  input  wire [15:0]  read_column,
  input  wire [255:0] merge_update,
  input  wire [255:0] bank_read_data,
  input  wire [63:0]  row_read_data
);

  reg first_cycle = 1'b1;

  always @(posedge clk)
    first_cycle <= 1'b0;

  wire reset = first_cycle;

  // doubled units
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
  wire         ram_enable;
  wire         ram_write;
  wire [6:0]   ram_address;
  wire [63:0]  ram_write_data;

  wire         mutant_cfg_ack;
  wire         mutant_cfg_err;
  wire [31:0]  mutant_cfg_rdata;
  wire         mutant_capture_enable;
  wire [383:0] mutant_lane_map;
  wire [173:0] mutant_addr_map;
  wire [39:0]  mutant_region_mask;
  wire [39:0]  mutant_region_match;
  wire         mutant_sweep_start;
  wire         mutant_band_clear_start;
  wire         mutant_counters_clear;
  wire         mutant_host_req;
  wire         mutant_host_write;
  wire [1:0]   mutant_host_sel;
  wire [9:0]   mutant_host_addr;
  wire [63:0]  mutant_host_wdata;
  wire         mutant_ram_enable;
  wire         mutant_ram_write;
  wire [6:0]   mutant_ram_address;
  wire [63:0]  mutant_ram_write_data;

  wire         sweep_active;
  wire         band_clear_active;
  wire         row_clear;
  wire [7:0]   clear_address;
  wire [3:0]   bank_ack;
  wire [255:0] bank_rdata;
  wire [3:0]   bank_idle;
  wire [15:0]  event_count;
  wire [11:0]  event_first;
  wire [39:0]  event_word;
  wire [15:0]  event_column;

  wire         neighbour_ack = (|bank_ack) | tally_ack;
  wire [63:0]  neighbour_rdata = bank_rdata[63:0] | bank_rdata[127:64]
                               | bank_rdata[191:128] | bank_rdata[255:192]
                               | tally_rdata;
  wire         neighbour_idle = (&bank_idle) & other_idle;

  rowcount_host_read_group original (
    .*,
    .ram_read_data (row_read_data)
  );

  rowcount_host_read_group #(
    .MUTANT (1)
  ) mutant (
    .*,
    .ram_read_data    (row_read_data),
    .cfg_ack          (mutant_cfg_ack),
    .cfg_err          (mutant_cfg_err),
    .cfg_rdata        (mutant_cfg_rdata),
    .capture_enable   (mutant_capture_enable),
    .lane_map         (mutant_lane_map),
    .addr_map         (mutant_addr_map),
    .region_mask      (mutant_region_mask),
    .region_match     (mutant_region_match),
    .sweep_start      (mutant_sweep_start),
    .band_clear_start (mutant_band_clear_start),
    .counters_clear   (mutant_counters_clear),
    .host_req         (mutant_host_req),
    .host_write       (mutant_host_write),
    .host_sel         (mutant_host_sel),
    .host_addr        (mutant_host_addr),
    .host_wdata       (mutant_host_wdata),
    .ram_enable       (mutant_ram_enable),
    .ram_write        (mutant_ram_write),
    .ram_address      (mutant_ram_address),
    .ram_write_data   (mutant_ram_write_data)
  );

  // single units
  sweep u_sweep (.*);

  for (genvar b = 0; b < 4; b = b + 1) begin : g_bank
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
      .host_ack       (bank_ack[b]),
      .host_rdata     (bank_rdata[64*b +: 64]),
      .ram_enable     (),
      .ram_write      (),
      .ram_address    (),
      .ram_write_data (),
      .ram_read_data  (bank_read_data[64*b +: 64]),
      .event_mask     (),
      .event_count    (event_count[4*b +: 4]),
      .event_first    (event_first[3*b +: 3]),
      .event_word     (event_word[10*b +: 10]),
      .event_column   (event_column[4*b +: 4]),
      .idle           (bank_idle[b])
    );
  end

  // the macro ignores address and write data while disabled
  always @* begin
    assert (mutant_cfg_ack == cfg_ack);
    assert (mutant_cfg_err == cfg_err);
    assert (mutant_cfg_rdata == cfg_rdata);
    assert (mutant_capture_enable == capture_enable);
    assert (mutant_lane_map == lane_map);
    assert (mutant_addr_map == addr_map);
    assert (mutant_region_mask == region_mask);
    assert (mutant_region_match == region_match);
    assert (mutant_sweep_start == sweep_start);
    assert (mutant_band_clear_start == band_clear_start);
    assert (mutant_counters_clear == counters_clear);
    assert (mutant_host_req == host_req);
    assert (mutant_host_write == host_write);
    assert (mutant_host_sel == host_sel);
    assert (mutant_host_addr == host_addr);
    assert (mutant_host_wdata == host_wdata);
    assert (mutant_ram_enable == ram_enable);
    if (ram_enable) begin
      assert (mutant_ram_write == ram_write);
      assert (mutant_ram_address == ram_address);
    end
    if (ram_enable & ram_write)
      assert (mutant_ram_write_data == ram_write_data);
  end

  wire pending;

  slice_rules u_rules (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .pending   (pending)
  );

  // both copies start from one arbitrary state, and the registers that the
  // mutation cannot reach stay equal
  `define SAME(name) \
    if (first_cycle) \
      assume (mutant.g_unit.name == original.g_unit.name); \
    else \
      assert (mutant.g_unit.name == original.g_unit.name)

  `define SAME_START(name) \
    if (first_cycle) \
      assume (mutant.g_unit.name == original.g_unit.name)

  always @* begin
    `SAME(u_regs.request);
    `SAME(u_regs.write);
    `SAME(u_regs.addr);
    `SAME(u_regs.wdata);
    `SAME(u_regs.op_valid);
    `SAME(u_regs.op_bad);
    `SAME(u_regs.op_check_busy);
    `SAME(u_regs.op_check_quiet);
    `SAME(u_regs.op_check_active);
    `SAME(u_regs.op_ctrl);
    `SAME(u_regs.op_cmd);
    `SAME(u_regs.op_hold);
    `SAME(u_regs.op_region);
    `SAME(u_regs.op_lane);
    `SAME(u_regs.op_addr_map);
    `SAME(u_regs.op_memory);
    `SAME(u_regs.op_host);
    `SAME(u_regs.op_read_misc);
    `SAME(u_regs.op_read_counter);
    `SAME(u_regs.op_read_map);
    `SAME(u_regs.sweep_seen);
    `SAME(u_regs.band_seen);
    `SAME(u_regs.idle_seen);
    `SAME(u_regs.hold);
    `SAME(u_regs.unswept);
    `SAME(u_regs.uncleared);
    `SAME(u_regs.sweep_start);
    `SAME(u_regs.band_clear_start);
    `SAME(u_regs.counters_clear);
    `SAME(u_regs.host_req);
    `SAME(u_regs.host_wait);
    `SAME(u_regs.respond);
    `SAME(u_regs.refused);
    `SAME(u_regs.enable);
    `SAME(u_regs.region_mask);
    `SAME(u_regs.region_match);
    `SAME(u_regs.lane_map);
    `SAME(u_regs.addr_map);
    `SAME(u_regs.holding);
    `SAME(u_regs.sampled_seen);
    `SAME(u_regs.applied_seen);
    `SAME(u_regs.coalesce_drop_seen);
    `SAME(u_regs.events_seen);
    `SAME(u_regs.tally_drops_seen);
    `SAME(u_regs.row_drops_seen);
    `SAME(u_regs.record_seen);
    `SAME(u_regs.record_drops_seen);
    `SAME(u_regs.counters);
    `SAME(u_regs.coalesce_flag);
    `SAME(u_regs.tally_flag);
    `SAME(u_regs.row_flag);
    `SAME(u_regs.record_flag);
    `SAME(u_regs.misc_read);
    `SAME(u_regs.counter_read);
    `SAME(u_regs.map_group);
    `SAME(u_regs.map_read);
    `SAME(u_regs.cfg_ack);
    `SAME(u_regs.cfg_err);
    `SAME(u_regs.cfg_rdata);
    `SAME(u_row_update.arrival_valid);
    `SAME(u_row_update.arrival_address);
    `SAME(u_row_update.arrival_count);
    `SAME(u_row_update.arrival_group);
    `SAME(u_row_update.early_dropped);
    `SAME(u_row_update.queue_valid);
    `SAME(u_row_update.queue_head);
    `SAME(u_row_update.queue_used);
    `SAME(u_row_update.queue_address);
    `SAME(u_row_update.queue_count);
    `SAME(u_row_update.queue_group);
    `SAME(u_row_update.queue_dropped);
    `SAME(u_row_update.read_count);
    `SAME(u_row_update.read_group);
    `SAME(u_row_update.data_count);
    `SAME(u_row_update.data_group);
    `SAME(u_row_update.merge_valid);
    `SAME(u_row_update.merge_count);
    `SAME(u_row_update.merge_group);
    `SAME(u_row_update.write_valid);
    `SAME(u_row_update.write_merge);
    `SAME(u_row_update.write_host);
    `SAME(u_row_update.write_known);
    `SAME(u_row_update.write_address);
    `SAME(u_row_update.write_data);
    `SAME_START(u_row_update.read_valid);
    `SAME_START(u_row_update.read_host);
    `SAME_START(u_row_update.read_address);
    `SAME_START(u_row_update.data_valid);
    `SAME_START(u_row_update.data_host);
    `SAME_START(u_row_update.data_address);
    `SAME_START(u_row_update.merge_host);
    `SAME_START(u_row_update.merge_address);
    `SAME_START(u_row_update.merge_forward);
    `SAME_START(u_row_update.read_data);
  end

  // one request in flight, tracked by pending
  `define REGS original.g_unit.u_regs

  wire [4:0] request_stage = {`REGS.request, `REGS.op_valid, `REGS.respond,
                              `REGS.host_wait, cfg_ack};

  always @*
    if (!first_cycle) begin
      assert (pending == (|request_stage));
      assert ((request_stage & (request_stage - 5'd1)) == 5'd0);
      assert (!`REGS.host_req || `REGS.host_wait);
    end

  // the mutant's extra read trails a row store by one stage, finds the queue
  // empty and answers while no host access waits
  `define ROW original.g_unit.u_row_update
  `define MUTANT_ROW mutant.g_unit.u_row_update

  wire extra_read = `MUTANT_ROW.read_valid & ~`ROW.read_valid;
  wire extra_data = `MUTANT_ROW.data_valid & ~`ROW.data_valid;
  wire extra_answer = `MUTANT_ROW.merge_host & ~`ROW.merge_host;

  always @*
    if (!first_cycle) begin
      if (`ROW.read_valid)
        assert (`MUTANT_ROW.read_valid && `MUTANT_ROW.read_host == `ROW.read_host
                && `MUTANT_ROW.read_address == `ROW.read_address);
      if (extra_read)
        assert (`MUTANT_ROW.read_host && `ROW.write_host && !(|`ROW.queue_valid));
      if (`ROW.data_valid)
        assert (`MUTANT_ROW.data_valid && `MUTANT_ROW.data_host == `ROW.data_host
                && `MUTANT_ROW.data_address == `ROW.data_address);
      if (extra_data)
        assert (`MUTANT_ROW.data_host);
      if (`ROW.merge_valid)
        assert (`MUTANT_ROW.merge_address == `ROW.merge_address
                && `MUTANT_ROW.merge_forward == `ROW.merge_forward
                && `MUTANT_ROW.read_data == `ROW.read_data);
      if (`ROW.merge_host)
        assert (`MUTANT_ROW.merge_host && `MUTANT_ROW.read_data == `ROW.read_data);
      if (extra_answer)
        assert (!`REGS.host_wait);
    end

endmodule
