module slice_regs #(
  parameter COALESCE_ENTRIES = 8
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_mode,

  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [13:0]  cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output reg          cfg_ack,
  output reg          cfg_err,
  output reg  [31:0]  cfg_rdata,

  output wire         capture_enable,
  output wire [383:0] lane_map,
  output wire [173:0] addr_map,
  output wire [39:0]  region_mask,
  output wire [39:0]  region_match,
  output reg          sweep_start,
  output reg          band_clear_start,
  output reg          counters_clear,

  output reg          host_req,
  output wire         host_write,
  output wire [1:0]   host_sel,
  output wire [9:0]   host_addr,
  output wire [63:0]  host_wdata,
  input  wire         host_ack,
  input  wire [63:0]  host_rdata,

  input  wire         sweep_active,
  input  wire         band_clear_active,
  input  wire         pipeline_idle,

  input  wire         beat_sampled,
  input  wire         beat_applied,
  input  wire         coalesce_drop,
  input  wire [5:0]   event_count,
  input  wire [5:0]   tally_drop_count,
  input  wire [5:0]   row_drop_count,
  input  wire         record_sent,
  input  wire [5:0]   record_drop_count
);

  localparam [31:0] ID_VALUE = {16'hC51C, 8'h00, COALESCE_ENTRIES[7:0]};

  // request registers
  // address and data are valid in the request cycle alone and are held here
  // until the next request, through a gate opened by cfg_req
  wire        request_clk;
  reg         request;
  reg         write;
  reg  [13:0] addr;
  reg  [31:0] wdata;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else
      request <= cfg_req;
  end

  always @(posedge request_clk) begin
    write <= cfg_write;
    addr <= cfg_addr;
    wdata <= cfg_wdata;
  end

  // address decode
  wire hit_id       = (addr == 14'h000);
  wire hit_ctrl     = (addr == 14'h001);
  wire hit_cmd      = (addr == 14'h002);
  wire hit_hold     = (addr == 14'h003);
  wire hit_status   = (addr == 14'h004);
  wire hit_region   = (addr[13:2] == 12'h002);
  wire hit_counter  = (addr[13:3] == 11'h002);
  wire hit_lane     = (addr[13:6] == 8'h04);
  wire hit_addr_map = (addr[13:5] == 9'h00A) & (addr[4:0] < 5'd29);
  wire hit_tally    = (addr[13:9] == 5'h04);
  wire hit_row      = (addr[13:8] == 6'h0A);
  wire hit_state    = (addr[13:11] == 3'h2);

  wire hit_misc     = hit_id | hit_ctrl | hit_cmd | hit_hold | hit_status | hit_region;
  wire hit_map      = hit_lane | hit_addr_map;
  wire hit_memory   = hit_tally | hit_row | hit_state;
  wire read_only    = hit_id | hit_status | hit_counter;
  wire mapped       = hit_misc | hit_counter | hit_map | hit_memory;

  // refusal classes
  wire bad_access   = ~mapped | (write & read_only) | (write & hit_cmd & wdata[0] & wdata[1]);
  wire check_busy   = write & hit_ctrl & wdata[0];
  wire check_quiet  = write & ((hit_cmd & (wdata[0] | wdata[1])) | hit_region | hit_map | hit_memory);
  wire check_active = (write & hit_hold & wdata[0]) | (~write & hit_memory);

  // decode stage
  reg op_valid;
  reg op_bad;
  reg op_check_busy;
  reg op_check_quiet;
  reg op_check_active;
  reg op_ctrl;
  reg op_cmd;
  reg op_hold;
  reg op_region;
  reg op_lane;
  reg op_addr_map;
  reg op_memory;
  reg op_host;
  reg op_read_misc;
  reg op_read_counter;
  reg op_read_map;

  always @(posedge clk) begin
    if (reset)
      op_valid <= 1'b0;
    else
      op_valid <= request;
  end

  always @(posedge clk) begin
    op_bad <= bad_access;
    op_check_busy <= check_busy;
    op_check_quiet <= check_quiet;
    op_check_active <= check_active;
    op_ctrl <= write & hit_ctrl;
    op_cmd <= write & hit_cmd;
    op_hold <= write & hit_hold;
    op_region <= write & hit_region;
    op_lane <= write & hit_lane;
    op_addr_map <= write & hit_addr_map;
    op_memory <= write & hit_memory & ~addr[0];
    op_host <= hit_memory & (~write | addr[0]);
    op_read_misc <= ~write & hit_misc;
    op_read_counter <= ~write & hit_counter;
    op_read_map <= ~write & hit_map;
  end

  // status inputs
  reg sweep_seen;
  reg band_seen;
  reg idle_seen;
  reg hold;
  reg unswept;
  reg uncleared;

  always @(posedge clk) begin
    if (reset) begin
      sweep_seen <= 1'b0;
      band_seen <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      sweep_seen <= sweep_active;
      band_seen <= band_clear_active;
      idle_seen <= pipeline_idle;
    end
  end

  // acceptance
  wire busy         = sweep_seen | band_seen | hold;
  wire not_quiet    = capture_enable | ~idle_seen;
  wire refuse       = op_bad
                    | (op_check_busy & busy)
                    | (op_check_quiet & (busy | not_quiet))
                    | (op_check_active & (sweep_seen | band_seen | not_quiet));
  wire accept       = op_valid & ~refuse;
  wire host_start   = accept & op_host;

  wire ctrl_strobe     = accept & op_ctrl;
  wire region_strobe   = accept & op_region;
  wire lane_strobe     = accept & op_lane;
  wire addr_map_strobe = accept & op_addr_map;
  wire holding_strobe  = accept & op_memory;
  wire cmd_strobe      = accept & op_cmd;

  // action stage
  reg respond;
  reg refused;
  reg host_wait;

  always @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      sweep_start <= 1'b0;
      band_clear_start <= 1'b0;
      counters_clear <= 1'b0;
      host_req <= 1'b0;
      host_wait <= 1'b0;
      respond <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (accept & op_hold)
        hold <= wdata[0];
      sweep_start <= cmd_strobe & wdata[0];
      band_clear_start <= cmd_strobe & wdata[1];
      counters_clear <= cmd_strobe & wdata[2];
      host_req <= host_start;
      if (host_start)
        host_wait <= 1'b1;
      else if (host_ack)
        host_wait <= 1'b0;
      respond <= op_valid & ~host_start;
      refused <= op_valid & refuse;
    end
  end

  // memory flags
  always @(posedge clk) begin
    if (reset) begin
      unswept <= 1'b1;
      uncleared <= 1'b1;
    end else begin
      if (sweep_seen & ~sweep_active)
        unswept <= 1'b0;
      if (band_seen & ~band_clear_active)
        uncleared <= 1'b0;
    end
  end

  // capture enable
  wire ctrl_clk;
  reg  enable;

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (reset | ctrl_strobe),
    .test_enable (test_mode),
    .gated_clk   (ctrl_clk)
  );

  always @(posedge ctrl_clk)
    enable <= ~reset & wdata[0];

  assign capture_enable = enable;

  // region registers
  wire [3:0] region_clk;
  reg  [31:0] mask_low;
  reg  [7:0]  mask_high;
  reg  [31:0] match_low;
  reg  [7:0]  match_high;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_region_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | (region_strobe & (addr[1:0] == r))),
        .test_enable (test_mode),
        .gated_clk   (region_clk[r])
      );
    end
  endgenerate

  always @(posedge region_clk[0])
    mask_low <= reset ? 32'd0 : wdata;

  always @(posedge region_clk[1])
    mask_high <= reset ? 8'd0 : wdata[7:0];

  always @(posedge region_clk[2])
    match_low <= reset ? 32'd0 : wdata;

  always @(posedge region_clk[3])
    match_high <= reset ? 8'd0 : wdata[7:0];

  assign region_mask = {mask_high, mask_low};
  assign region_match = {match_high, match_low};

  // descramble maps
  genvar j;
  generate
    for (j = 0; j < 64; j = j + 1) begin : g_lane_map
      localparam [5:0] RESET_VALUE = j;
      wire       entry_clk;
      reg  [5:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | (lane_strobe & (addr[5:0] == RESET_VALUE))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= reset ? RESET_VALUE : wdata[5:0];

      assign lane_map[6*j +: 6] = entry;
    end
  endgenerate

  genvar k;
  generate
    for (k = 0; k < 29; k = k + 1) begin : g_addr_map
      localparam [5:0] RESET_VALUE = k;
      wire       entry_clk;
      reg  [5:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | (addr_map_strobe & (addr[4:0] == RESET_VALUE[4:0]))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= reset ? RESET_VALUE : wdata[5:0];

      assign addr_map[6*k +: 6] = entry;
    end
  endgenerate

  // memory access
  // a low-half write only fills the holding register, and the high-half
  // write stores the whole word
  wire        holding_clk;
  reg  [31:0] holding;

  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (reset | holding_strobe),
    .test_enable (test_mode),
    .gated_clk   (holding_clk)
  );

  always @(posedge holding_clk)
    holding <= reset ? 32'd0 : wdata;

  wire host_row = ~addr[12] & addr[9];

  assign host_write = write;
  assign host_sel = {host_row, ~addr[12] & ~addr[9]};
  assign host_addr = {addr[10:8] & {3{~host_row}}, addr[7:1]};
  assign host_wdata = {wdata, holding};

  // counter inputs
  reg       sampled_seen;
  reg       applied_seen;
  reg       coalesce_drop_seen;
  reg [5:0] events_seen;
  reg [5:0] tally_drops_seen;
  reg [5:0] row_drops_seen;
  reg       record_seen;
  reg [5:0] record_drops_seen;

  always @(posedge clk) begin
    if (reset) begin
      sampled_seen <= 1'b0;
      applied_seen <= 1'b0;
      coalesce_drop_seen <= 1'b0;
      events_seen <= 6'd0;
      tally_drops_seen <= 6'd0;
      row_drops_seen <= 6'd0;
      record_seen <= 1'b0;
      record_drops_seen <= 6'd0;
    end else begin
      sampled_seen <= beat_sampled;
      applied_seen <= beat_applied;
      coalesce_drop_seen <= coalesce_drop;
      events_seen <= event_count;
      tally_drops_seen <= tally_drop_count;
      row_drops_seen <= row_drop_count;
      record_seen <= record_sent;
      record_drops_seen <= record_drop_count;
    end
  end

  // counters, in register order from 0x010
  wire [47:0]  increments = {record_drops_seen, 5'd0, record_seen,
                             row_drops_seen, tally_drops_seen, events_seen,
                             5'd0, coalesce_drop_seen, 5'd0, applied_seen,
                             5'd0, sampled_seen};
  wire [255:0] counters;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_counter
      reg  [31:0] count;
      wire [32:0] sum = {1'b0, count} + {27'd0, increments[6*c +: 6]};

      always @(posedge clk) begin
        if (reset | counters_clear)
          count <= 32'd0;
        else if (sum[32])
          count <= 32'hFFFF_FFFF;
        else
          count <= sum[31:0];
      end

      assign counters[32*c +: 32] = count;
    end
  endgenerate

  // sticky drop flags
  reg coalesce_flag;
  reg tally_flag;
  reg row_flag;
  reg record_flag;

  always @(posedge clk) begin
    if (reset | counters_clear) begin
      coalesce_flag <= 1'b0;
      tally_flag <= 1'b0;
      row_flag <= 1'b0;
      record_flag <= 1'b0;
    end else begin
      coalesce_flag <= coalesce_flag | coalesce_drop_seen;
      tally_flag <= tally_flag | (|tally_drops_seen);
      row_flag <= row_flag | (|row_drops_seen);
      record_flag <= record_flag | (|record_drops_seen);
    end
  end

  // read data
  wire [31:0]  status = {20'd0, record_flag, row_flag, tally_flag, coalesce_flag,
                         1'b0, uncleared, unswept, idle_seen, hold, band_seen,
                         sweep_seen, busy};

  reg [31:0] misc_value;

  always @* begin
    case (addr[3:0])
      4'h0:    misc_value = ID_VALUE;
      4'h1:    misc_value = {31'd0, enable};
      4'h3:    misc_value = {31'd0, hold};
      4'h4:    misc_value = status;
      4'h8:    misc_value = mask_low;
      4'h9:    misc_value = {24'd0, mask_high};
      4'hA:    misc_value = match_low;
      4'hB:    misc_value = {24'd0, match_high};
      default: misc_value = 32'd0;
    endcase
  end

  reg [31:0] misc_read;
  reg [31:0] counter_read;

  always @(posedge clk) begin
    misc_read <= misc_value;
    counter_read <= counters[32*addr[2:0] +: 32];
  end

  // map read-back
  // the entries are spread along the crossbar, and the read-back selects
  // within groups of eight in one cycle and between the groups in the next
  wire [767:0] map_entries = {192'd0, 18'd0, addr_map, lane_map};
  reg  [71:0]  map_group;
  wire [95:0]  map_group_padded = {24'd0, map_group};
  reg  [5:0]   map_read;

  integer m;

  always @(posedge clk) begin
    for (m = 0; m < 12; m = m + 1)
      map_group[6*m +: 6] <= map_entries[6*{m[3:0], addr[2:0]} +: 6];
    map_read <= map_group_padded[6*addr[6:3] +: 6];
  end

  // answer
  wire        read_answer = respond & ~write;
  wire        host_answer = host_wait & host_ack;
  wire [31:0] host_half = addr[0] ? host_rdata[63:32] : host_rdata[31:0];

  always @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= respond | host_answer;
      cfg_err <= refused;
    end
  end

  always @(posedge clk)
    cfg_rdata <= ({32{read_answer & op_read_misc}} & misc_read)
               | ({32{read_answer & op_read_counter}} & counter_read)
               | ({32{read_answer & op_read_map}} & {26'd0, map_read})
               | ({32{host_answer & ~write}} & host_half);

endmodule
