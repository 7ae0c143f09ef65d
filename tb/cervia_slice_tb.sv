`timescale 1ns/1ps

module cervia_slice_tb;

  localparam int HISTORY = 16;
  localparam int EDGE_LIMIT = 40000;
  localparam int ACK_LIMIT = 400;
  localparam int TRAFFIC_CYCLES = 3000;

  localparam logic [13:0] ID = 14'h000;
  localparam logic [13:0] CTRL = 14'h001;
  localparam logic [13:0] CMD = 14'h002;
  localparam logic [13:0] HOLD = 14'h003;
  localparam logic [13:0] STATUS = 14'h004;
  localparam logic [13:0] REGION = 14'h008;
  localparam logic [13:0] BEATS = 14'h010;
  localparam logic [13:0] FAIL_BEATS = 14'h011;
  localparam logic [13:0] COALESCE_DROPS = 14'h012;
  localparam logic [13:0] EVENTS = 14'h013;
  localparam logic [13:0] TALLY_DROPS = 14'h014;
  localparam logic [13:0] ROW_DROPS = 14'h015;
  localparam logic [13:0] RECORDS = 14'h016;
  localparam logic [13:0] RECORD_DROPS = 14'h017;
  localparam logic [13:0] LANE_MAP = 14'h100;
  localparam logic [13:0] ADDR_MAP = 14'h140;
  localparam logic [13:0] TALLY_MEMORY = 14'h800;
  localparam logic [13:0] ROW_MEMORY = 14'hA00;
  localparam logic [13:0] STATE_MEMORY = 14'h1000;

  localparam int FREE = 0;
  localparam int QUIET = 1;
  localparam int TRAFFIC = 2;

  // clock

  real half_period = 0.5;
  logic clk = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      half_period = period / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // design

  logic        rst_n = 0;
  logic        cap_valid = 0;
  logic [63:0] cap_actual = 0;
  logic [63:0] cap_expect = 0;
  logic [63:0] cap_mask = 0;
  logic [39:0] cap_tag = 0;
  logic        rec_credit = 0;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [13:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;

  wire         pf_valid;
  wire         pf_fail;
  wire         rec_valid;
  wire  [63:0] rec_data;
  wire         cfg_ack;
  wire         cfg_err;
  wire  [31:0] cfg_rdata;
  wire  [3:0]  scan_out;

  cervia_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .test_mode  (1'b0),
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

  // verdict

  int errors = 0;
  int edges = 0;
  bit finished = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("check failed at edge %0d: %s", edges, text);
    if (errors >= 200)
      finish_run();
  endfunction

  always @(posedge clk)
    if (edges >= EDGE_LIMIT) begin
      fail("watchdog, run did not finish");
      finish_run();
    end

  // random numbers, one stream a process

  logic [63:0] rng [3] = '{64'h9E37_79B9_7F4A_7C15, 64'hD1B5_4A32_D192_ED03, 64'h8CB9_2BA7_2F3D_8DD7};

  function automatic logic [63:0] next_random(int k);
    rng[k] = rng[k] ^ (rng[k] << 13);
    rng[k] = rng[k] ^ (rng[k] >> 7);
    rng[k] = rng[k] ^ (rng[k] << 17);
    return rng[k];
  endfunction

  function automatic int unsigned below(int k, int unsigned n);
    return int'(next_random(k) % 64'(n));
  endfunction

  // configuration model

  logic [5:0]  lane_map [64];
  logic [39:0] region_mask = 0;
  logic [39:0] region_match = 0;

  initial
    for (int j = 0; j < 64; j++)
      lane_map[j] = 6'(j);

  // codeword state, tally and row models

  logic [7:0]  state_model [8192];
  int          tally_model [1024];
  int          row_count [128];
  int          row_lowest [128];
  bit          event_codeword [8192];
  bit          recorded [8192];
  bit          touched_word [1024];
  int          model_events = 0;
  int          enabled_beats = 0;
  int          applied_beats = 0;

  function automatic logic [7:0] merge(logic [7:0] a, logic [7:0] b);
    if (a == 8'h00)
      return b;
    if (b == 8'h00 || a == b)
      return a;
    return 8'h40;
  endfunction

  function automatic void apply_beat(logic [39:0] tag, logic [63:0] fails);
    logic [63:0] lanes;
    logic [31:0] bits;
    logic [6:0]  row;
    logic [9:0]  group;
    logic [7:0]  code;
    logic [7:0]  merged;
    int          index;
    enabled_beats++;
    if ((tag & region_mask) != region_match || fails == 0)
      return;
    applied_beats++;
    for (int j = 0; j < 64; j++)
      lanes[j] = fails[lane_map[j]];
    row = tag[6:0];
    for (int codeword = 0; codeword < 2; codeword++) begin
      bits = lanes[32 * codeword +: 32];
      group = {tag[26:18], 1'(codeword)};
      code = 8'h00;
      if ($countones(bits) > 1)
        code = 8'h40;
      else
        for (int b = 0; b < 32; b++)
          if (bits[b])
            code = {1'b1, tag[28:27], 5'(b)};
      index = {row, group[5:0]};
      touched_word[index / 8] = 1;
      merged = merge(state_model[index], code);
      if (state_model[index] != 8'h40 && merged == 8'h40) begin
        model_events++;
        event_codeword[index] = 1;
        tally_model[group]++;
        if (row_count[row] == 0 || group < row_lowest[row])
          row_lowest[row] = group;
        row_count[row]++;
      end
      state_model[index] = merged;
    end
  endfunction

  // capture driver

  int          beat_mode = FREE;
  bit          beat_counted = 0;
  logic [10:0] row_high;
  logic [3:0]  group_high;
  int          burst_left = 0;
  int          gap_left = 0;
  logic [39:0] burst_tag;
  int          tag_pool = 0;

  function automatic logic [63:0] fail_pattern();
    int unsigned select;
    select = below(0, 100);
    if (select < 35)
      return 64'd0;
    if (select < 65)
      return 64'd1 << below(0, 64);
    if (select < 85)
      return (64'd1 << below(0, 64)) | (64'd1 << below(0, 64));
    return next_random(0) & next_random(0);
  endfunction

  function automatic void drive_beat(bit valid, logic [39:0] tag, logic [63:0] fails);
    logic [63:0] mask;
    cap_valid = valid;
    cap_tag = tag;
    cap_expect = next_random(0);
    mask = next_random(0) & next_random(0) & ~fails;
    cap_mask = mask;
    cap_actual = cap_expect ^ fails ^ (next_random(0) & mask);
  endfunction

  // the slice has only the row and group bits below the region in its
  // state words, so traffic keeps row[17:7] and group[9:6] fixed and varies
  // the tag bits above the address to move beats in and out of the region
  function automatic logic [39:0] burst_start_tag();
    logic [63:0] r;
    r = next_random(0);
    if (r[7:6] == 0)
      tag_pool = int'(r[12:8]);
    return {r[50:40], 2'd0, group_high, r[22:18], row_high, (r[7:6] == 0) ? 7'(tag_pool) : r[30:24]};
  endfunction

  always @(negedge clk) begin
    if (beat_mode == TRAFFIC) begin
      if (burst_left == 0 && gap_left > 0) begin
        gap_left--;
        drive_beat(0, 40'(next_random(0)), fail_pattern() | next_random(0));
      end else begin
        if (burst_left == 0) begin
          burst_left = 4;
          burst_tag = burst_start_tag();
        end
        drive_beat(1, burst_tag | (40'(4 - burst_left) << 27), fail_pattern());
        burst_left--;
        if (burst_left == 0)
          gap_left = (below(0, 4) == 0) ? 0 : below(0, 7);
      end
      beat_counted = 1;
    end else begin
      burst_left = 0;
      beat_counted = 0;
      if (beat_mode == FREE && below(0, 3) != 0)
        drive_beat(1, 40'(next_random(0)), fail_pattern());
      else
        drive_beat(0, 40'(next_random(0)), fail_pattern() | next_random(0));
    end
  end

  // record credits

  int credit_mode = 1;

  always @(negedge clk)
    case (credit_mode)
      0: rec_credit = 0;
      1: rec_credit = below(1, 5) < 2;
      default: rec_credit = 1;
    endcase

  // inputs as sampled at each edge

  bit          reset_history [HISTORY];
  bit          valid_history [HISTORY];
  bit          fail_history [HISTORY];
  bit          credit_history [HISTORY];
  bit          pending = 0;
  bit          pending_write = 0;
  int          request_edge = 0;

  initial
    for (int i = 0; i < HISTORY; i++) begin
      reset_history[i] = 0;
      valid_history[i] = 0;
      fail_history[i] = 0;
      credit_history[i] = 0;
    end

  always @(posedge clk) begin
    int slot;
    logic [63:0] fails;
    edges++;
    slot = edges % HISTORY;
    fails = (cap_actual ^ cap_expect) & ~cap_mask;
    reset_history[slot] = !rst_n;
    valid_history[slot] = cap_valid;
    fail_history[slot] = cap_valid && fails != 0;
    credit_history[slot] = rec_credit;
    if (cfg_req) begin
      if (pending)
        fail("bench raised cfg_req before cfg_ack");
      pending = 1;
      pending_write = cfg_write;
      request_edge = edges;
    end
    if (cap_valid && beat_counted)
      apply_beat(cap_tag, fails);
  end

  // port monitor, after each edge

  bit          checking = 0;
  bit          answer_err;
  logic [31:0] answer_data;
  int          acks = 0;
  int          requests_answered = 0;
  int          records_received = 0;
  int          last_number = -1;
  int          pf_fail_count = 0;
  event        answered;

  function automatic bit sampled_at(int back, bit history [HISTORY]);
    return history[(edges - back + HISTORY) % HISTORY];
  endfunction

  always @(negedge clk) begin
    bit          live;
    bit          expected_valid;
    bit          expected_fail;
    logic [9:0]  group;
    logic [6:0]  row;
    int          number;
    int          index;
    if (checking) begin
      live = !sampled_at(1, reset_history) && !sampled_at(2, reset_history) && !sampled_at(3, reset_history);
      expected_valid = live && sampled_at(2, valid_history);
      expected_fail = live && sampled_at(2, fail_history);
      if (pf_fail === 1 && pf_valid !== 1)
        fail("pf_fail without pf_valid");
      if (pf_valid !== expected_valid || pf_fail !== expected_fail)
        fail($sformatf("pf_valid %b pf_fail %b, expected %b %b for the beat two edges back",
                       pf_valid, pf_fail, expected_valid, expected_fail));
      if (pf_fail === 1)
        pf_fail_count++;

      if (rec_valid === 1) begin
        if (!sampled_at(1, credit_history))
          fail("rec_valid without a credit at the edge before");
        if (rec_data[63:48] !== 0 || rec_data[31:17] !== 0)
          fail($sformatf("record %h has reserved or channel bits set", rec_data));
        group = rec_data[9:0];
        row = rec_data[16:10];
        number = int'(rec_data[47:32]);
        index = {row, group[5:0]};
        if (number <= last_number)
          fail($sformatf("record number %0d after %0d", number, last_number));
        if (group[9:6] != group_high)
          fail($sformatf("record group %0d outside the region", group));
        else if (!event_codeword[index])
          fail($sformatf("record for row %0d group %0d, which gave no event", row, group));
        else if (recorded[index])
          fail($sformatf("second record for row %0d group %0d", row, group));
        recorded[index] = 1;
        last_number = number;
        records_received++;
      end else if (rec_valid !== 0) begin
        fail("rec_valid unknown");
      end

      if (cfg_ack === 1) begin
        acks++;
        if (!pending)
          fail("cfg_ack without a request");
        else if (edges - request_edge < 3)
          fail($sformatf("cfg_ack %0d cycles after the request", edges - request_edge));
        if (cfg_err === 1 || pending_write)
          if (cfg_rdata !== 0)
            fail($sformatf("cfg_rdata %h on a write or refusal", cfg_rdata));
        if ($isunknown({cfg_err, cfg_rdata}))
          fail("cfg answer unknown");
        pending = 0;
        answer_err = cfg_err;
        answer_data = cfg_rdata;
        -> answered;
      end else begin
        if (cfg_ack !== 0)
          fail("cfg_ack unknown");
        if (cfg_err !== 0)
          fail("cfg_err outside a cfg_ack cycle");
        if (cfg_rdata !== 0)
          fail($sformatf("cfg_rdata %h outside a cfg_ack cycle", cfg_rdata));
        if (pending && edges - request_edge > ACK_LIMIT) begin
          fail("no cfg_ack for a request");
          finish_run();
        end
      end
    end
  end

  // configuration accesses

  task automatic access(bit write, logic [13:0] address, logic [31:0] data,
                        output logic [31:0] read_data, output bit refused);
    logic [63:0] noise;
    @(negedge clk);
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 0;
    noise = next_random(2);
    cfg_write = noise[63];
    cfg_addr = noise[45:32];
    cfg_wdata = noise[31:0];
    @(answered);
    read_data = answer_data;
    refused = answer_err;
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data, bit refusal_expected = 0);
    logic [31:0] read_data;
    bit refused;
    access(1, address, data, read_data, refused);
    if (refused != refusal_expected)
      fail($sformatf("write of %h to %h: cfg_err %b, expected %b", data, address, refused, refusal_expected));
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] value, input bit refusal_expected = 0);
    bit refused;
    access(0, address, 0, value, refused);
    if (refused != refusal_expected)
      fail($sformatf("read of %h: cfg_err %b, expected %b", address, refused, refusal_expected));
  endtask

  task automatic expect_register(logic [13:0] address, logic [31:0] expected, logic [31:0] care = '1);
    logic [31:0] value;
    read_register(address, value);
    if ((value & care) != (expected & care))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, value, expected, care));
  endtask

  task automatic wait_status(int bit_number, bit level);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      read_register(STATUS, value);
      if (value[bit_number] == level)
        return;
    end
    fail($sformatf("STATUS[%0d] never reached %b", bit_number, level));
  endtask

  task automatic set_capture(bit enable);
    beat_mode = QUIET;
    write_register(CTRL, {31'd0, enable});
    beat_mode = enable ? TRAFFIC : FREE;
  endtask

  // register checks, capture disabled and pipeline idle

  task automatic check_registers();
    logic [31:0] value;
    logic [31:0] data;
    int          j;

    expect_register(ID, 32'hC51C_0008);
    expect_register(CTRL, 0);
    expect_register(HOLD, 0);
    expect_register(CMD, 0);
    for (int r = 0; r < 4; r++)
      expect_register(REGION + 14'(r), 0);
    for (int c = 0; c < 8; c++)
      expect_register(BEATS + 14'(c), 0);
    for (int i = 0; i < 6; i++) begin
      j = below(2, 64);
      expect_register(LANE_MAP + 14'(j), j);
      j = below(2, 29);
      expect_register(ADDR_MAP + 14'(j), j);
    end

    // refusals
    write_register(ID, 32'h1234, 1);
    write_register(STATUS, 0, 1);
    write_register(EVENTS, 0, 1);
    write_register(CMD, 32'h3, 1);
    read_register(14'h005, value, 1);
    read_register(14'h00C, value, 1);
    read_register(ADDR_MAP + 14'd29, value, 1);
    read_register(14'h180, value, 1);
    read_register(14'h0B00, value, 1);
    read_register(14'h1800, value, 1);

    // region registers
    for (int r = 0; r < 4; r++) begin
      data = 32'(next_random(2));
      write_register(REGION + 14'(r), data);
      expect_register(REGION + 14'(r), r[0] ? {24'd0, data[7:0]} : data);
      write_register(REGION + 14'(r), 0);
    end

    // maps, written and restored
    for (int i = 0; i < 6; i++) begin
      j = below(2, 64);
      data = 32'(next_random(2));
      write_register(LANE_MAP + 14'(j), data);
      expect_register(LANE_MAP + 14'(j), {26'd0, data[5:0]});
      write_register(LANE_MAP + 14'(j), j);
      j = below(2, 29);
      write_register(ADDR_MAP + 14'(j), data);
      expect_register(ADDR_MAP + 14'(j), {26'd0, data[5:0]});
      write_register(ADDR_MAP + 14'(j), j);
    end
  endtask

  // memory words through both halves

  task automatic check_memory_word(logic [13:0] base, logic [63:0] data);
    write_register(base, data[31:0]);
    write_register(base | 14'd1, data[63:32]);
    expect_register(base, data[31:0]);
    expect_register(base | 14'd1, data[63:32]);
    write_register(base, 0);
    write_register(base | 14'd1, 0);
    expect_register(base, 0);
  endtask

  // hold and the refusals it brings

  task automatic check_hold();
    logic [31:0] value;
    write_register(HOLD, 1);
    expect_register(HOLD, 1);
    expect_register(STATUS, 32'h09, 32'h09);
    write_register(HOLD, 1);
    write_register(CTRL, 1, 1);
    write_register(CMD, 1, 1);
    write_register(REGION, 1, 1);
    write_register(STATE_MEMORY, 1, 1);
    read_register(ROW_MEMORY + 14'(2 * below(2, 128)), value);
    read_register(TALLY_MEMORY + 14'(2 * below(2, 256)), value);
    write_register(CTRL, 0);
    write_register(HOLD, 0);
    expect_register(STATUS, 32'h10, 32'h19);
  endtask

  // figures after traffic

  task automatic check_counters();
    logic [31:0] events;
    logic [31:0] drops;
    logic [31:0] sent;
    logic [31:0] status;

    expect_register(BEATS, enabled_beats);
    expect_register(FAIL_BEATS, applied_beats);
    expect_register(COALESCE_DROPS, 0);
    expect_register(TALLY_DROPS, 0);
    expect_register(ROW_DROPS, 0);
    expect_register(EVENTS, model_events);
    read_register(RECORDS, sent);
    read_register(RECORD_DROPS, drops);
    read_register(STATUS, status);
    if (sent != records_received)
      fail($sformatf("RECORDS %0d, %0d records received", sent, records_received));
    if (sent + drops != model_events)
      fail($sformatf("RECORDS %0d and RECORD_DROPS %0d against %0d events", sent, drops, model_events));
    if (status[11:8] != {drops != 0, 3'b000})
      fail($sformatf("STATUS %h with %0d record drops", status, drops));
    if (last_number >= model_events)
      fail($sformatf("record number %0d with %0d events", last_number, model_events));
    $display("%0d beats with capture enabled, %0d applied, %0d events, %0d records, %0d dropped",
             enabled_beats, applied_beats, model_events, sent, drops);
  endtask

  task automatic check_memories();
    logic [63:0] word;
    int          checked = 0;
    int          w;

    for (int i = 0; i < 1024 && checked < 48; i++) begin
      w = (i * 37) % 1024;
      if (touched_word[w] || below(2, 16) == 0) begin
        for (int g = 0; g < 8; g++)
          word[8 * g +: 8] = state_model[8 * w + g];
        expect_register(STATE_MEMORY + 14'(2 * w), word[31:0]);
        expect_register(STATE_MEMORY + 14'(2 * w + 1), word[63:32]);
        checked++;
      end
    end

    for (int t = 0; t < 16; t++) begin
      w = {group_high, 4'(t)};
      word = {16'(tally_model[4 * w + 3]), 16'(tally_model[4 * w + 2]),
              16'(tally_model[4 * w + 1]), 16'(tally_model[4 * w])};
      expect_register(TALLY_MEMORY + 14'(2 * w), word[31:0]);
      expect_register(TALLY_MEMORY + 14'(2 * w + 1), word[63:32]);
    end
    expect_register(TALLY_MEMORY + 14'(2 * {~group_high, 4'd5}), 0);

    for (int r = 0; r < 128; r++) begin
      word = (row_count[r] == 0) ? 64'd0 : {38'd0, 10'(row_lowest[r]), 16'(row_count[r])};
      expect_register(ROW_MEMORY + 14'(2 * r), word[31:0]);
      if (r % 16 == 0)
        expect_register(ROW_MEMORY + 14'(2 * r + 1), 0);
    end
  endtask

  // run

  initial begin
    logic [31:0] value;
    int          a;
    int          b;
    logic [5:0]  swap;
    logic [63:0] seed;
    int          traffic_end;

    if ($value$plusargs("seed=%d", seed))
      for (int k = 0; k < 3; k++)
        rng[k] = rng[k] ^ (seed * 64'h2545_F491_4F6C_DD1D);
    row_high = 11'(next_random(2));
    group_high = 4'(next_random(2));
    for (int i = 0; i < 8192; i++) begin
      state_model[i] = 0;
      event_codeword[i] = 0;
      recorded[i] = 0;
    end
    for (int i = 0; i < 1024; i++) begin
      tally_model[i] = 0;
      touched_word[i] = 0;
    end
    for (int r = 0; r < 128; r++) begin
      row_count[r] = 0;
      row_lowest[r] = 0;
    end

    // reset, with beats on the pins
    repeat (5) @(negedge clk);
    checking = 1;
    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);

    expect_register(STATUS, 32'h70);
    check_registers();

    // sweep, then band clear
    write_register(CMD, 1);
    expect_register(STATUS, 32'h03, 32'h03);
    write_register(CTRL, 1, 1);
    write_register(CMD, 2, 1);
    write_register(HOLD, 1, 1);
    read_register(STATE_MEMORY, value, 1);
    wait_status(1, 0);
    expect_register(STATUS, 32'h50);
    write_register(CMD, 2);
    expect_register(STATUS, 32'h05, 32'h05);
    write_register(REGION, 1, 1);
    wait_status(2, 0);
    expect_register(STATUS, 32'h10);

    check_hold();
    check_memory_word(STATE_MEMORY + 14'(2 * below(2, 1024)), next_random(2));
    check_memory_word(TALLY_MEMORY + 14'(2 * below(2, 256)), next_random(2));

    // traffic setup: a few crossbar swaps and one region bit above the address
    for (int i = 0; i < 6; i++) begin
      a = below(2, 64);
      b = below(2, 64);
      swap = lane_map[a];
      lane_map[a] = lane_map[b];
      lane_map[b] = swap;
      write_register(LANE_MAP + 14'(a), lane_map[a]);
      write_register(LANE_MAP + 14'(b), lane_map[b]);
    end
    region_mask = 40'h80_0000_0000;
    region_match = 40'h80_0000_0000;
    write_register(REGION + 14'd1, 32'h80);
    write_register(REGION + 14'd3, 32'h80);

    // capture
    set_capture(1);
    expect_register(CTRL, 1);
    write_register(REGION, 0, 1);
    write_register(CMD, 1, 1);
    write_register(HOLD, 1, 1);
    read_register(ROW_MEMORY, value, 1);
    write_register(TALLY_MEMORY, 0, 1);

    traffic_end = edges + TRAFFIC_CYCLES;
    while (edges < traffic_end) begin
      case (below(2, 6))
        0: expect_register(ID, 32'hC51C_0008);
        1: expect_register(CTRL, 1);
        2: expect_register(STATUS, 0, 32'h67);
        3: expect_register(REGION + 14'd1, 32'h80);
        4: begin
          a = below(2, 64);
          expect_register(LANE_MAP + 14'(a), lane_map[a]);
        end
        default: read_register(BEATS + 14'(below(2, 8)), value);
      endcase
      if (below(2, 8) == 0)
        credit_mode = below(2, 3);
      repeat (below(2, 8)) @(negedge clk);
    end

    set_capture(0);
    credit_mode = 2;
    wait_status(4, 1);
    repeat (20) @(negedge clk);
    check_counters();
    check_memories();

    // counter clear
    write_register(CMD, 4);
    expect_register(EVENTS, 0);
    expect_register(BEATS, 0);
    expect_register(STATUS, 32'h10);

    repeat (10) @(negedge clk);
    if (pending)
      fail("request left without cfg_ack");
    $display("%0d cfg_ack, %0d pf_fail cycles", acks, pf_fail_count);
    finish_run();
  end

endmodule
