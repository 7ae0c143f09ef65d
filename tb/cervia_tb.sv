`timescale 1ns/1ps

module cervia_tb;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int AHB_LIMIT = 3000;
  localparam int HISTORY = 64;
  localparam int RESET_GUARD = 16;

  // clocks and resets

  real clk_half = 0.5;
  real hclk_half = 2.0;
  real hclk_start = 0.37;
  bit configured = 0;
  bit clk_run = 1;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  initial begin
    wait (configured);
    forever begin
      #(clk_half);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  initial begin
    wait (configured);
    #(hclk_start);
    forever #(hclk_half) hclk = ~hclk;
  end

  // design

  logic        cap_valid [4];
  logic [63:0] cap_actual [4];
  logic [63:0] cap_expect [4];
  logic [63:0] cap_mask [4];
  logic [39:0] cap_tag [4];

  wire         pf_valid;
  wire         pf_fail;
  wire         rec_valid;
  wire  [63:0] rec_data;
  logic        rec_ready = 0;

  logic        ahb_hsel = 0;
  logic [31:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic        ahb_hmastlock = 0;
  logic [31:0] ahb_hwdata = 0;
  logic        hready_low = 0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [19:0] scan_out;

  cervia_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .cap0_valid    (cap_valid[0]),
    .cap0_actual   (cap_actual[0]),
    .cap0_expect   (cap_expect[0]),
    .cap0_mask     (cap_mask[0]),
    .cap0_tag      (cap_tag[0]),
    .cap1_valid    (cap_valid[1]),
    .cap1_actual   (cap_actual[1]),
    .cap1_expect   (cap_expect[1]),
    .cap1_mask     (cap_mask[1]),
    .cap1_tag      (cap_tag[1]),
    .cap2_valid    (cap_valid[2]),
    .cap2_actual   (cap_actual[2]),
    .cap2_expect   (cap_expect[2]),
    .cap2_mask     (cap_mask[2]),
    .cap2_tag      (cap_tag[2]),
    .cap3_valid    (cap_valid[3]),
    .cap3_actual   (cap_actual[3]),
    .cap3_expect   (cap_expect[3]),
    .cap3_mask     (cap_mask[3]),
    .cap3_tag      (cap_tag[3]),
    .pf_valid      (pf_valid),
    .pf_fail       (pf_fail),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout && !hready_low),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  // failures

  int errors = 0;
  int edges = 0;
  int compared = 0;
  int compared_failing = 0;
  string test = "workload";

  bit finished = 0;

  // $finish ends the run only after the current time step, so print the verdict once
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("pass/fail compared on %0d cycles, %0d of them failing", compared, compared_failing);
    $display("FIGURE cycles %0d", edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("check failed at %0t ps [%s]: %s", $time, test, text);
    if (errors == 400 && !finished) begin
      finished = 1;
      $display("too many failed checks, run stopped");
      $display("FIGURE cycles %0d", edges);
      $display("BENCH FAIL (%0d failed checks)", errors);
      $finish;
    end
  endfunction

  // random beats, the same sequence as the reference model

  function automatic logic [63:0] xorshift(logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  logic [63:0] rng [4];

  function automatic logic [63:0] next_random(int k);
    rng[k] = xorshift(rng[k]);
    return rng[k];
  endfunction

  int unsigned weight0 [4];
  int unsigned weight1 [4];
  int unsigned weight2 [4];

  function automatic logic [63:0] fail_vector(int k);
    logic [63:0] r;
    logic [63:0] result;
    int unsigned select;
    int unsigned codeword;
    int unsigned a;
    int unsigned b;
    r = next_random(k);
    select = r[7:0];
    if (select < weight0[k])
      return 64'd0;
    if (select < weight1[k])
      return 64'd1 << r[13:8];
    if (select < weight2[k]) begin
      codeword = r[8];
      a = r[13:9];
      b = r[18:14];
      if (a == b)
        b = a ^ 1;
      result = (64'd1 << (32 * codeword + a)) | (64'd1 << (32 * codeword + b));
      return result;
    end
    return next_random(k);
  endfunction

  // traffic sources, one a channel

  localparam int IDLE_SOURCE = 0;
  localparam int GEN_SOURCE = 1;
  localparam int LIST_SOURCE = 2;

  int          source [4] = '{default: IDLE_SOURCE};
  int          gen_kind [4];
  int unsigned gen_cycles [4];
  int unsigned gen_valid [4];
  logic [39:0] gen_base [4];
  logic [39:0] gen_xmask [4];
  int unsigned source_cycle [4];
  logic [39:0] burst_address [4];
  bit          burst_valid [4];
  int unsigned word_count [4];

  int unsigned list_cycle [4][$];
  logic [39:0] list_tag [4][$];
  logic [63:0] list_fail [4][$];

  // pass/fail history by capture edge
  bit          history_valid [HISTORY];
  bit          history_fail [HISTORY];

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  task automatic drive_beat(int k, bit valid, logic [39:0] tag, logic [63:0] fail_lanes);
    logic [63:0] expect_data;
    logic [63:0] mask;
    expect_data = random64();
    mask = random64() & random64() & ~fail_lanes;
    cap_valid[k] = valid;
    cap_tag[k] = valid ? tag : random64();
    cap_expect[k] = expect_data;
    cap_mask[k] = valid ? mask : random64();
    cap_actual[k] = valid ? expect_data ^ fail_lanes ^ (random64() & mask) : random64();
  endtask

  task automatic next_generated(int k, output bit valid, output logic [39:0] tag, output logic [63:0] fail_lanes);
    logic [63:0] r;
    int unsigned position;
    if (gen_kind[k] == 0) begin
      position = source_cycle[k] & 3;
      if (position == 0) begin
        r = next_random(k);
        burst_valid[k] = r[7:0] < gen_valid[k];
        r = next_random(k);
        burst_address[k] = (gen_base[k] ^ (r[39:0] & gen_xmask[k])) & ~(40'd3 << 27);
      end
      valid = burst_valid[k];
      tag = burst_address[k] | (40'(position) << 27);
    end else begin
      r = next_random(k);
      valid = r[7:0] < gen_valid[k];
      r = next_random(k);
      tag = gen_base[k] ^ (r[39:0] & gen_xmask[k]);
      tag[3:0] = word_count[k][3:0];
      word_count[k]++;
    end
    fail_lanes = fail_vector(k);
  endtask

  always @(negedge clk) begin
    bit any_valid;
    bit any_fail;
    bit valid;
    logic [39:0] tag;
    logic [63:0] fail_lanes;
    any_valid = 0;
    any_fail = 0;
    for (int k = 0; k < 4; k++) begin
      valid = 0;
      tag = 0;
      fail_lanes = 0;
      if (source[k] == GEN_SOURCE) begin
        next_generated(k, valid, tag, fail_lanes);
        source_cycle[k]++;
        if (source_cycle[k] == gen_cycles[k])
          source[k] = IDLE_SOURCE;
      end else if (source[k] == LIST_SOURCE) begin
        if (list_cycle[k].size() != 0 && list_cycle[k][0] == source_cycle[k]) begin
          valid = 1;
          tag = list_tag[k][0];
          fail_lanes = list_fail[k][0];
          void'(list_cycle[k].pop_front());
          void'(list_tag[k].pop_front());
          void'(list_fail[k].pop_front());
        end
        source_cycle[k]++;
        if (list_cycle[k].size() == 0)
          source[k] = IDLE_SOURCE;
      end
      drive_beat(k, valid, tag, fail_lanes);
      any_valid |= valid;
      any_fail |= valid && fail_lanes != 0;
    end
    history_valid[(edges + 1) % HISTORY] = any_valid;
    history_fail[(edges + 1) % HISTORY] = any_fail;
  end

  // pass/fail and record monitors, sampled before each clk edge

  bit          armed = 0;
  int          reset_low = 0;
  int          guard = 0;
  int          ready_mode = 0;
  int unsigned ready_probability = 128;
  logic [63:0] records [4][$];
  int          last_sequence [4] = '{default: -1};
  bit          held_valid = 0;
  logic [63:0] held_data = 0;
  int          quiet = 0;

  always @(posedge clk) begin
    int index;
    bit expected_valid;
    bit expected_fail;
    edges++;
    if (!rst_n) begin
      reset_low++;
      guard = RESET_GUARD;
    end else begin
      reset_low = 0;
      if (guard > 0)
        guard--;
    end

    if (armed) begin
      // outputs before this edge come from the register loaded at edges-1,
      // which holds the beats sampled four edges before that
      index = (edges - 5 + HISTORY) % HISTORY;
      expected_valid = history_valid[index];
      expected_fail = history_fail[index];
      if (reset_low >= 4) begin
        if (pf_valid !== 1'b0 || pf_fail !== 1'b0)
          fail($sformatf("pf_valid %b pf_fail %b while rst_n is low", pf_valid, pf_fail));
        if (rec_valid !== 1'b0)
          fail("rec_valid high while rst_n is low");
      end else if (guard > 0 || reset_low > 0) begin
        if ({pf_valid, pf_fail} !== 2'b00 && {pf_valid, pf_fail} !== {expected_valid, expected_fail})
          fail($sformatf("pass/fail %b%b near reset, expected %b%b or 00", pf_valid, pf_fail,
                         expected_valid, expected_fail));
      end else begin
        compared++;
        compared_failing += expected_fail;
        if (pf_valid !== expected_valid || pf_fail !== expected_fail)
          fail($sformatf("pass/fail %b%b at edge %0d, expected %b%b from the beats of edge %0d",
                         pf_valid, pf_fail, edges - 1, expected_valid, expected_fail, edges - 5));
      end

      if (held_valid && guard == 0 && reset_low == 0) begin
        if (rec_valid !== 1'b1 || rec_data !== held_data)
          fail($sformatf("record %h withdrawn or changed to %b %h before its transfer", held_data,
                         rec_valid, rec_data));
      end
      if (rec_valid === 1'b1 && rec_ready)
        take_record(rec_data);
      held_valid = rec_valid === 1'b1 && !rec_ready;
      held_data = rec_data;
    end
    quiet = rec_valid === 1'b1 ? 0 : quiet + 1;
  end

  function automatic void take_record(logic [63:0] data);
    int channel;
    int number;
    channel = data[63:62];
    number = data[47:32];
    if (data[31:17] != 0 || data[61:48] != 0)
      fail($sformatf("record %h has non-zero reserved bits", data));
    if (number <= last_sequence[channel])
      fail($sformatf("record %h of channel %0d: sequence %0d after %0d", data, channel, number,
                     last_sequence[channel]));
    last_sequence[channel] = number;
    records[channel].push_back(data);
  endfunction

  always @(negedge clk) begin
    case (ready_mode)
      0: rec_ready <= 0;
      1: rec_ready <= 1;
      default: rec_ready <= ($urandom % 256) < ready_probability;
    endcase
  end

  // hreadyout must be high from the second hclk edge of hresetn low
  int hreset_low = 0;
  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_low++;
      if (armed && hreset_low >= 2 && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low while hresetn is low");
    end else begin
      hreset_low = 0;
    end
  end

  // AHB-Lite master

  bit drive_now = 0;
  bit trace = 0;

  task automatic address_phase(bit write, logic [31:0] addr, logic [2:0] size, logic [1:0] trans,
                               logic [2:0] burst);
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = burst;
    ahb_hprot = 4'b0011;
  endtask

  task automatic bus_idle();
    ahb_hsel = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 0;
  endtask

  // waits out a data phase; resp is OKAY, ERROR or ABORTED
  task automatic data_phase(logic [31:0] addr, output logic [31:0] rdata, output int resp, output int waits);
    bit error_seen;
    error_seen = 0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        resp = ABORTED;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hresp === 1'b1) begin
        if (error_seen)
          fail($sformatf("address %h: ERROR response longer than two cycles", addr));
        error_seen = 1;
      end else if (error_seen) begin
        fail($sformatf("address %h: first ERROR cycle not followed by the second", addr));
      end
      waits++;
      if (waits == AHB_LIMIT) begin
        fail($sformatf("address %h: no response in %0d hclk cycles", addr, AHB_LIMIT));
        resp = ABORTED;
        return;
      end
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp === 1'b1 ? ERROR : OKAY;
    if (resp == ERROR && !error_seen)
      fail($sformatf("address %h: one-cycle ERROR response", addr));
    if (resp == OKAY && error_seen)
      fail($sformatf("address %h: ERROR cycle ended with OKAY", addr));
  endtask

  task automatic ahb(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size,
                     output logic [31:0] rdata, output int resp, output int waits);
    int accept;
    rdata = 0;
    waits = 0;
    if (!drive_now)
      @(negedge hclk);
    drive_now = 0;
    address_phase(write, addr, size, 2'b10, 3'b000);
    accept = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        resp = ABORTED;
        bus_idle();
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (++accept == AHB_LIMIT) begin
        fail($sformatf("address %h: bus not ready for %0d hclk cycles", addr, AHB_LIMIT));
        resp = ABORTED;
        bus_idle();
        return;
      end
    end
    @(negedge hclk);
    bus_idle();
    ahb_haddr = 32'hFFFF_FFFF;
    ahb_hwdata = write ? wdata : 32'hDEAD_BEEF;
    data_phase(addr, rdata, resp, waits);
    if (trace)
      $display("%0t   %s %h: %h %s after %0d waits", $time, write ? "write" : "read", addr, write ? wdata : rdata,
               response_name(resp), waits);
  endtask

  function automatic string response_name(int resp);
    return resp == OKAY ? "OKAY" : resp == ERROR ? "ERROR" : "no response (aborted)";
  endfunction

  // resp_code: [1:0] 0 OKAY, 1 ERROR, 2 either; [2] no wait state allowed
  function automatic bit response_ok(logic [31:0] addr, int resp, int waits, logic [63:0] resp_code);
    int wanted;
    wanted = resp_code[1:0];
    if (resp == ABORTED || (wanted != 2 && resp != wanted)) begin
      fail($sformatf("address %h: %s, expected %s", addr, response_name(resp), response_name(wanted)));
      return 0;
    end
    if (resp_code[2] && waits != 0)
      fail($sformatf("address %h: %0d wait states, expected none", addr, waits));
    return 1;
  endfunction

  task automatic write_word(logic [31:0] addr, logic [31:0] data, logic [63:0] resp_code);
    logic [31:0] rdata;
    int resp;
    int waits;
    ahb(1, addr, data, 3'd2, rdata, resp, waits);
    void'(response_ok(addr, resp, waits, resp_code));
  endtask

  task automatic read_word(logic [31:0] addr, output logic [31:0] data, output int resp);
    int waits;
    ahb(0, addr, 0, 3'd2, data, resp, waits);
  endtask

  task automatic read_checked(logic [31:0] addr, output logic [31:0] data);
    int resp;
    read_word(addr, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("address %h: read got %s", addr, response_name(resp)));
      data = 0;
    end
  endtask

  // background access
  bit          background_busy = 0;
  int          background_resp = OKAY;

  task automatic start_background(bit write, logic [31:0] addr, logic [31:0] data);
    background_busy = 1;
    fork
      begin
        logic [31:0] rdata;
        int waits;
        ahb(write, addr, data, 3'd2, rdata, background_resp, waits);
        if (background_resp == ABORTED)
          bus_idle();
        background_busy = 0;
      end
    join_none
  endtask

  // slice counters saved by the last 'counters' command
  logic [31:0] counter_value [4][8];
  longint      state_events [4] = '{default: 0};
  longint      tally_sum [4] = '{default: 0};
  longint      row_sum [4] = '{default: 0};
  int          slot_resp [8] = '{default: OKAY};
  logic [31:0] kept [8];

  function automatic logic [31:0] slice_word(int k, int word);
    return 32'h0001_0000 * (k + 1) + 4 * word;
  endfunction

  function automatic int slice_of(logic [31:0] addr);
    return int'(addr[19:16]) - 1;
  endfunction

  // commands

  integer      file;
  string       line;
  string       command;
  logic [63:0] arg [24];

  function automatic int scan_line();
    for (int i = 0; i < 24; i++)
      arg[i] = 0;
    command = "";
    return $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                   command, arg[0], arg[1], arg[2], arg[3], arg[4], arg[5], arg[6], arg[7], arg[8], arg[9],
                   arg[10], arg[11], arg[12], arg[13], arg[14], arg[15], arg[16], arg[17], arg[18], arg[19],
                   arg[20], arg[21], arg[22], arg[23]);
  endfunction

  task automatic next_line();
    line = "";
    while (line == "" && !$feof(file)) begin
      void'($fgets(line, file));
      if (line.len() > 0 && line.getc(0) == "#")
        line = "";
      else if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
        line = line.substr(0, line.len() - 2);
    end
  endtask

  task automatic reset_both();
    armed = 0;
    rst_n = 0;
    hresetn = 0;
    repeat (6) @(negedge hclk);
    @(negedge clk);
    rst_n = 1;
    @(negedge hclk);
    hresetn = 1;
    repeat (4) @(negedge hclk);
    armed = 1;
  endtask

  task automatic start_gen();
    for (int k = 0; k < 4; k++) begin
      if (!arg[2][k])
        continue;
      if (source[k] != IDLE_SOURCE)
        fail($sformatf("channel %0d still busy at a new traffic command", k));
      gen_kind[k] = arg[0];
      gen_cycles[k] = arg[1];
      gen_valid[k] = arg[3];
      weight0[k] = arg[4];
      weight1[k] = arg[5];
      weight2[k] = arg[6];
      gen_base[k] = arg[7];
      gen_xmask[k] = arg[8];
      rng[k] = arg[9 + k];
      source_cycle[k] = 0;
      word_count[k] = 0;
      if (gen_cycles[k] != 0)
        source[k] = GEN_SOURCE;
    end
  endtask

  task automatic start_list(int count);
    int k;
    bit used [4];
    used = '{default: 0};
    for (int i = 0; i < count; i++) begin
      next_line();
      void'($sscanf(line, "%h %h %h %h", arg[0], arg[1], arg[2], arg[3]));
      k = arg[1];
      list_cycle[k].push_back(arg[0]);
      list_tag[k].push_back(arg[2]);
      list_fail[k].push_back(arg[3]);
      used[k] = 1;
    end
    for (k = 0; k < 4; k++) begin
      if (!used[k])
        continue;
      if (source[k] != IDLE_SOURCE)
        fail($sformatf("channel %0d still busy at a new traffic command", k));
      source_cycle[k] = 0;
      source[k] = LIST_SOURCE;
    end
  endtask

  task automatic check_counters();
    int k;
    logic [31:0] status;
    logic [31:0] value;
    k = arg[0];
    read_checked(slice_word(k, 'h004), status);
    if ((status & arg[2]) != arg[1])
      fail($sformatf("slice %0d STATUS %h, expected %h under mask %h", k, status, arg[1], arg[2]));
    for (int i = 0; i < 8; i++) begin
      read_checked(slice_word(k, 'h010 + i), value);
      counter_value[k][i] = value;
      if (value < arg[4 + 2 * i] || value > arg[5 + 2 * i])
        fail($sformatf("slice %0d counter %0d is %0d, expected %0d to %0d", k, i, value, arg[4 + 2 * i],
                       arg[5 + 2 * i]));
    end
    if (status[8] != (counter_value[k][2] != 0) || status[9] != (counter_value[k][4] != 0) ||
        status[10] != (counter_value[k][5] != 0) || status[11] != (counter_value[k][7] != 0))
      fail($sformatf("slice %0d sticky flags %b disagree with the drop counters", k, status[11:8]));
    if (arg[3][0] && counter_value[k][6] + counter_value[k][7] != counter_value[k][3])
      fail($sformatf("slice %0d: %0d records sent and %0d dropped for %0d events", k, counter_value[k][6],
                     counter_value[k][7], counter_value[k][3]));
    $display("slice %0d: beats %0d fail_beats %0d coalesce_drops %0d events %0d tally_drops %0d row_drops %0d records %0d record_drops %0d",
             k, counter_value[k][0], counter_value[k][1], counter_value[k][2], counter_value[k][3],
             counter_value[k][4], counter_value[k][5], counter_value[k][6], counter_value[k][7]);
  endtask

  task automatic check_records(int k, int count);
    logic [63:0] low [$];
    logic [63:0] high [$];
    logic [63:0] key [$];
    bit taken [$];
    logic [63:0] data;
    int number;
    bit found;
    for (int i = 0; i < count; i++) begin
      next_line();
      void'($sscanf(line, "%h %h %h", arg[0], arg[1], arg[2]));
      low.push_back(arg[0]);
      high.push_back(arg[1]);
      key.push_back(arg[2]);
      taken.push_back(0);
    end
    if (records[k].size() != counter_value[k][6])
      fail($sformatf("channel %0d: %0d records delivered, slice counted %0d sent", k, records[k].size(),
                     counter_value[k][6]));
    for (int n = 0; n < records[k].size(); n++) begin
      data = records[k][n];
      number = data[47:32];
      found = 0;
      for (int i = 0; i < count; i++) begin
        if (!taken[i] && key[i] == data[16:0] && number >= low[i] && number <= high[i]) begin
          taken[i] = 1;
          found = 1;
          break;
        end
      end
      if (!found)
        fail($sformatf("channel %0d: record %h (row %0d group %0d sequence %0d) matches no event", k, data,
                       data[16:10], data[9:0], number));
    end
    $display("channel %0d: %0d records checked against %0d events", k, records[k].size(), count);
  endtask

  task automatic check_state_bound(logic [31:0] addr, logic [31:0] bound);
    logic [31:0] data;
    logic [7:0] actual;
    logic [7:0] final_code;
    bit ok;
    int k;
    k = slice_of(addr);
    read_checked(addr, data);
    for (int b = 0; b < 4; b++) begin
      actual = data[8 * b +: 8];
      final_code = bound[8 * b +: 8];
      if (final_code == 8'h40)
        ok = actual == 0 || actual == 8'h40 || actual[7];
      else
        ok = actual == 0 || actual == final_code;
      if (!ok)
        fail($sformatf("address %h byte %0d: state %h cannot come from beats that merge to %h", addr, b, actual,
                       final_code));
      if (actual == 8'h40)
        state_events[k]++;
    end
  endtask

  task automatic check_tally_bound(logic [31:0] addr, logic [31:0] bound);
    logic [31:0] data;
    int k;
    k = slice_of(addr);
    read_checked(addr, data);
    for (int h = 0; h < 2; h++) begin
      if (data[16 * h +: 16] > bound[16 * h +: 16])
        fail($sformatf("address %h: tally %0d above the %0d events of its group", addr, data[16 * h +: 16],
                       bound[16 * h +: 16]));
      tally_sum[k] += data[16 * h +: 16];
    end
  endtask

  task automatic check_row_bound(logic [31:0] addr, logic [31:0] bound);
    logic [31:0] data;
    int k;
    k = slice_of(addr);
    read_checked(addr, data);
    if (data[31:26] != 0 || data[15:0] > bound[15:0])
      fail($sformatf("address %h: row word %h against at most %h", addr, data, bound));
    else if (data[15:0] == 0 && data[25:16] != 0)
      fail($sformatf("address %h: row word %h with no event", addr, data));
    else if (data[15:0] == bound[15:0] && data[25:16] != bound[25:16])
      fail($sformatf("address %h: row word %h has every event but not the lowest group %0d", addr, data,
                     bound[25:16]));
    else if (data[15:0] != 0 && data[25:16] < bound[25:16])
      fail($sformatf("address %h: row word %h names a group below any event", addr, data));
    row_sum[k] += data[15:0];
  endtask

  task automatic check_sums(int k);
    longint events;
    events = counter_value[k][3];
    if (state_events[k] != events)
      fail($sformatf("slice %0d: %0d uncorrectable codewords, EVENTS %0d", k, state_events[k], events));
    if (tally_sum[k] + counter_value[k][4] != events)
      fail($sformatf("slice %0d: tallies add to %0d with %0d dropped, EVENTS %0d", k, tally_sum[k],
                     counter_value[k][4], events));
    if (row_sum[k] + counter_value[k][5] != events)
      fail($sformatf("slice %0d: row counts add to %0d with %0d dropped, EVENTS %0d", k, row_sum[k],
                     counter_value[k][5], events));
    $display("slice %0d: %0d events, %0d codewords uncorrectable, tallies %0d, rows %0d", k, events,
             state_events[k], tally_sum[k], row_sum[k]);
    state_events[k] = 0;
    tally_sum[k] = 0;
    row_sum[k] = 0;
  endtask

  task automatic pipelined(int count);
    bit write [$];
    logic [31:0] addr [$];
    logic [31:0] data [$];
    logic [31:0] mask [$];
    int wanted [$];
    int trans [$];
    int burst [$];
    logic [31:0] rdata;
    int resp;
    int waits;
    for (int i = 0; i < count; i++) begin
      next_line();
      void'($sscanf(line, "%h %h %h %h %h %h %h", arg[0], arg[1], arg[2], arg[3], arg[4], arg[5], arg[6]));
      write.push_back(arg[0][0]);
      addr.push_back(arg[1]);
      data.push_back(arg[2]);
      mask.push_back(arg[3]);
      wanted.push_back(arg[4]);
      trans.push_back(arg[5]);
      burst.push_back(arg[6]);
    end
    @(negedge hclk);
    address_phase(write[0], addr[0], 3'd2, trans[0], burst[0]);
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    for (int i = 0; i < count; i++) begin
      @(negedge hclk);
      ahb_hwdata = write[i] ? data[i] : 32'hDEAD_BEEF;
      if (i + 1 < count)
        address_phase(write[i + 1], addr[i + 1], 3'd2, trans[i + 1], burst[i + 1]);
      else
        bus_idle();
      data_phase(addr[i], rdata, resp, waits);
      if (resp != wanted[i])
        fail($sformatf("pipelined transfer %0d to %h: %s, expected %s", i, addr[i], response_name(resp),
                       response_name(wanted[i])));
      else if (resp == OKAY && !write[i] && (rdata & mask[i]) != data[i])
        fail($sformatf("pipelined read of %h: %h, expected %h under mask %h", addr[i], rdata, data[i], mask[i]));
    end
  endtask

  task automatic idle_transfers(logic [1:0] trans, int count);
    for (int i = 0; i <= count; i++) begin
      @(negedge hclk);
      if (i < count) begin
        address_phase(0, 32'h0000_0108, 3'd2, trans, 3'b001);
      end else begin
        bus_idle();
      end
      @(posedge hclk);
      if (i > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("htrans %0d: response %b/%b, expected a zero-wait OKAY", trans, ahb_hreadyout, ahb_hresp));
    end
  endtask

  real limit_ns;

  // a write that the slave must not take: hsel low, or hready low in its address phase
  task automatic ghost_write(int mode, logic [31:0] addr, logic [31:0] data);
    @(negedge hclk);
    address_phase(1, addr, 3'd2, 2'b10, 3'b000);
    if (mode == 0)
      ahb_hsel = 0;
    else
      hready_low = 1;
    @(negedge hclk);
    bus_idle();
    hready_low = 0;
    ahb_hwdata = data;
    @(negedge hclk);
    ahb_hwdata = 0;
  endtask

  task automatic run_command();
    logic [31:0] data;
    int resp;
    int waits;
    int tries;
    int k;
    bit done;
    case (command)
      "hclk": begin
        hclk_half = arg[0] / 2000.0;
        hclk_start = arg[1] / 1000.0;
      end
      "limit": begin
        limit_ns = arg[0];
        fork
          begin
            #(limit_ns);
            $display("watchdog: run not finished after %0.0f ns", limit_ns);
            fail("watchdog");
            finish_run();
          end
        join_none
      end
      "note": $display("%s", line);
      "reset": reset_both();
      "rst": begin
        if (arg[0] == 0)
          rst_n = 0;
        else
          rst_n = 1;
      end
      "hrst": begin
        if (arg[0] == 0) begin
          hresetn = 0;
        end else begin
          @(negedge hclk);
          hresetn = 1;
          drive_now = 1;
        end
      end
      // write data that a master leaves on the bus when its own reset cuts a write
      "hwdata": ahb_hwdata = arg[0];
      "clkrun": begin
        clk_run = arg[0][0];
        if (!clk_run)
          wait (clk == 0);
      end
      "delay": #(arg[0] / 1000.0);
      "wclk": repeat (arg[0]) @(negedge clk);
      "whclk": repeat (arg[0]) @(negedge hclk);
      "wr": write_word(arg[0], arg[1], arg[2]);
      "rd": begin
        ahb(0, arg[0], 0, 3'd2, data, resp, waits);
        if (response_ok(arg[0], resp, waits, arg[3]) && resp == OKAY && (data & arg[2]) != arg[1])
          fail($sformatf("read %h: %h, expected %h under mask %h", arg[0], data, arg[1], arg[2]));
      end
      "rds": begin
        ahb(0, arg[0], 0, arg[1], data, resp, waits);
        void'(response_ok(arg[0], resp, waits, arg[2]));
      end
      "rdx": begin
        read_checked(arg[0], data);
        if ((data & arg[3]) != arg[1] && (data & arg[3]) != arg[2])
          fail($sformatf("read %h: %h, expected %h or %h", arg[0], data, arg[1], arg[2]));
      end
      "wrx": begin
        ahb(1, arg[0], arg[1], 3'd2, data, resp, waits);
        slot_resp[arg[2]] = resp;
        if (resp == ABORTED)
          fail($sformatf("address %h: write in the first cycle after reset got no response", arg[0]));
        $display("write %h after reset: %s", arg[0], response_name(resp));
      end
      "rdif": begin
        read_checked(arg[0], data);
        if (slot_resp[arg[1]] == OKAY && (data & arg[4]) != arg[2])
          fail($sformatf("read %h: %h, the accepted write gave %h", arg[0], data, arg[2]));
        if (slot_resp[arg[1]] == ERROR && (data & arg[4]) != arg[3])
          fail($sformatf("read %h: %h, the refused write should have left %h", arg[0], data, arg[3]));
      end
      "rdkeep": read_checked(arg[0], kept[arg[1]]);
      "rdsame": begin
        read_checked(arg[0], data);
        if ((data & arg[2]) != (kept[arg[1]] & arg[2]))
          fail($sformatf("read %h: %h, the reference traffic gave %h under mask %h", arg[0], data,
                         kept[arg[1]], arg[2]));
      end
      "poll": begin
        done = 0;
        for (tries = 0; tries < arg[3] && !done; tries++) begin
          read_word(arg[0], data, resp);
          done = resp == OKAY && (data & arg[1]) == arg[2];
        end
        if (!done)
          fail($sformatf("address %h: %h under mask %h not reached in %0d reads (last %h)", arg[0], arg[2], arg[1],
                         arg[3], data));
      end
      "abg": start_background(arg[0][0], arg[1], arg[2]);
      "ajoin": begin
        wait (!background_busy);
        if (!arg[0][background_resp])
          fail($sformatf("access in flight ended with %s", response_name(background_resp)));
        $display("access in flight ended with %s", response_name(background_resp));
      end
      "pending": begin
        if (background_busy != arg[0][0])
          fail($sformatf("access in flight %s", background_busy ? "still open" : "already answered"));
      end
      "htrans": idle_transfers(arg[0], arg[1]);
      "ghost": ghost_write(arg[0], arg[1], arg[2]);
      "pipe": pipelined(arg[0]);
      "irq": begin
        done = 0;
        for (tries = 0; tries < arg[1] && !done; tries++) begin
          @(posedge hclk);
          done = irq === arg[0][0];
        end
        if (!done)
          fail($sformatf("irq not %0d within %0d hclk cycles", arg[0], arg[1]));
      end
      "ready": begin
        ready_mode = arg[0];
        ready_probability = arg[1];
      end
      "drain": begin
        ready_mode = 1;
        @(negedge clk);
        quiet = 0;
        wait (quiet >= arg[0]);
      end
      "mark": begin
        for (k = 0; k < 4; k++) begin
          if (arg[0][k]) begin
            records[k].delete();
            last_sequence[k] = -1;
          end
        end
      end
      "gen": start_gen();
      "beats": start_list(arg[0]);
      "join": begin
        for (k = 0; k < 4; k++)
          wait (source[k] == IDLE_SOURCE);
        @(negedge clk);
      end
      "counters": check_counters();
      "recs": check_records(arg[0], arg[1]);
      "sb": check_state_bound(arg[0], arg[1]);
      "tb": check_tally_bound(arg[0], arg[1]);
      "rb": check_row_bound(arg[0], arg[1]);
      "sums": check_sums(arg[0]);
      "figure": begin
        longint fewest;
        fewest = -1;
        for (k = 0; k < 4; k++) begin
          if (fewest < 0 || counter_value[k][0] - counter_value[k][2] < fewest)
            fewest = counter_value[k][0] - counter_value[k][2];
        end
        $display("FIGURE beats_per_kcycle %0d", 1000 * fewest / arg[0]);
      end
      default: fail($sformatf("unknown command '%s'", command));
    endcase
  endtask

  initial begin
    real period;
    string path;
    for (int k = 0; k < 4; k++)
      drive_beat(k, 0, 0, 0);
    period = 1.0;
    trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    path = {"tests/cases/", test, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end else begin
      run_file();
    end
  end

  task automatic run_file();
    $display("run %s, clk %0.3f ns", test, 2.0 * clk_half);

    // the clock settings come first in every case file
    next_line();
    while (line != "" && !configured) begin
      void'(scan_line());
      if (command == "hclk" || command == "limit") begin
        run_command();
        next_line();
      end else begin
        configured = 1;
      end
    end
    configured = 1;

    while (line != "" && command != "end") begin
      void'(scan_line());
      if (trace)
        $display("%0t %0d: %s", $time, edges, line);
      if (command != "end" && !finished)
        run_command();
      next_line();
    end
    if (command != "end")
      fail("case file ends without 'end'");
    finish_run();
  endtask

endmodule
