module coalesce #(
  parameter ENTRIES = 8
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_mode,
  input  wire         upd_valid,
  input  wire [9:0]   upd_word,
  input  wire [3:0]   upd_column,
  input  wire [1:0]   upd_slot,
  input  wire [15:0]  upd_code,
  output wire         coalesce_drop,
  output reg  [3:0]   read_valid,
  output reg  [31:0]  read_address,
  output reg  [15:0]  read_column,
  output reg  [255:0] merge_update,
  output wire         idle
);

  // an entry waits at least one cycle for its bank grant, so a burst
  // allocated in cycle t merges at t+4 or later and all four beats hit it
  localparam [1:0] WAIT = 2'd0;
  localparam [1:0] READ = 2'd1;
  localparam [1:0] DATA = 2'd2;

  reg  [ENTRIES-1:0]    entry_valid;
  reg  [2*ENTRIES-1:0]  entry_phase;
  wire [10*ENTRIES-1:0] entry_word;
  wire [4*ENTRIES-1:0]  entry_column;
  wire [64*ENTRIES-1:0] entry_update;
  wire [2*ENTRIES-1:0]  entry_bank;

  integer e;
  integer b;

  // lookup
  // every valid entry takes hits, and an entry is freed at the end of its
  // D cycle, so a beat in its merge cycle or later opens a new entry
  reg [ENTRIES-1:0] entry_match;
  reg [ENTRIES-1:0] first_free;
  reg               free_found;

  always @* begin
    free_found = 1'b0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      entry_match[e] = entry_valid[e] & (entry_word[10*e +: 10] == upd_word);
      first_free[e] = ~entry_valid[e] & ~free_found;
      free_found = free_found | ~entry_valid[e];
    end
  end

  wire               hit = |entry_match;
  wire               allocate = upd_valid & ~hit & free_found;
  wire [ENTRIES-1:0] entry_hit = {ENTRIES{upd_valid}} & entry_match;
  wire [ENTRIES-1:0] entry_allocate = {ENTRIES{allocate}} & first_free;
  wire [ENTRIES-1:0] entry_load = entry_hit | entry_allocate;

  assign coalesce_drop = upd_valid & ~hit & ~free_found;

  // entry storage
  genvar g;
  genvar s;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : g_entry
      wire        entry_clk;
      reg  [9:0]  word;
      reg  [3:0]  column;
      reg  [63:0] update;
      wire [63:0] base = entry_valid[g] ? update : 64'd0;
      wire [15:0] old_pair = base[16*upd_slot +: 16];
      wire [15:0] new_pair;
      wire [63:0] update_next;

      code_merge u_even (
        .first  (old_pair[7:0]),
        .second (upd_code[7:0]),
        .merged (new_pair[7:0])
      );

      code_merge u_odd (
        .first  (old_pair[15:8]),
        .second (upd_code[15:8]),
        .merged (new_pair[15:8])
      );

      // one select per slot, because an indexed part-select write
      // elaborates to a shift by a negative offset, which simulates as slot 0
      for (s = 0; s < 4; s = s + 1) begin : g_slot
        assign update_next[16*s +: 16] = (upd_slot == s) ? new_pair : base[16*s +: 16];
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[g] | reset),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (reset) begin
          word <= 10'd0;
          column <= 4'd0;
          update <= 64'd0;
        end else begin
          word <= upd_word;
          column <= upd_column;
          update <= update_next;
        end
      end

      assign entry_word[10*g +: 10] = word;
      assign entry_column[4*g +: 4] = column;
      assign entry_update[64*g +: 64] = update;
      assign entry_bank[2*g +: 2] = word[4:3] ^ word[1:0];
    end
  endgenerate

  // bank stages
  reg [3:0] bank_data;
  reg [3:0] bank_merge;

  assign idle = ~(|entry_valid) & ~(|read_valid) & ~(|bank_data) & ~(|bank_merge);

  // bank requests
  reg [4*ENTRIES-1:0] bank_request;
  reg [4*ENTRIES-1:0] bank_reading;

  always @* begin
    for (b = 0; b < 4; b = b + 1)
      for (e = 0; e < ENTRIES; e = e + 1) begin
        bank_request[b*ENTRIES+e] = entry_valid[e] & (entry_phase[2*e +: 2] == WAIT) & (entry_bank[2*e +: 2] == b[1:0]);
        bank_reading[b*ENTRIES+e] = entry_valid[e] & (entry_phase[2*e +: 2] == DATA) & (entry_bank[2*e +: 2] == b[1:0]);
      end
  end

  // round-robin grant
  // no read is granted while the bank merges, because that merge writes
  // the bank in the cycle the read would take
  reg [4*ENTRIES-1:0] rotate_mask;
  reg [4*ENTRIES-1:0] bank_grant;
  reg [4*ENTRIES-1:0] rotate_next;
  reg [3:0]           grant_valid;
  reg [ENTRIES-1:0]   candidates;
  reg                 pick_found;
  reg                 above;

  always @* begin
    bank_grant = {4*ENTRIES{1'b0}};
    rotate_next = rotate_mask;
    for (b = 0; b < 4; b = b + 1) begin
      if (|(bank_request[b*ENTRIES +: ENTRIES] & rotate_mask[b*ENTRIES +: ENTRIES]))
        candidates = bank_request[b*ENTRIES +: ENTRIES] & rotate_mask[b*ENTRIES +: ENTRIES];
      else
        candidates = bank_request[b*ENTRIES +: ENTRIES];
      pick_found = 1'b0;
      for (e = 0; e < ENTRIES; e = e + 1) begin
        bank_grant[b*ENTRIES+e] = candidates[e] & ~pick_found & ~bank_merge[b];
        pick_found = pick_found | candidates[e];
      end
      grant_valid[b] = |bank_grant[b*ENTRIES +: ENTRIES];
      above = 1'b0;
      for (e = 0; e < ENTRIES; e = e + 1) begin
        if (grant_valid[b])
          rotate_next[b*ENTRIES+e] = above;
        above = above | bank_grant[b*ENTRIES+e];
      end
    end
  end

  // read registers and merge operands
  // the operand of a bank is taken from its entry in the D cycle, together
  // with a beat that hits the entry in that cycle, so the merge and the
  // read address both start from registers on their way across the slice
  reg [31:0]        grant_address;
  reg [15:0]        grant_column;
  reg [255:0]       reading_update;
  reg [3:0]         reading_hit;
  reg [ENTRIES-1:0] entry_grant;

  always @* begin
    grant_address = 32'd0;
    grant_column = 16'd0;
    reading_update = 256'd0;
    reading_hit = 4'd0;
    entry_grant = {ENTRIES{1'b0}};
    for (b = 0; b < 4; b = b + 1)
      for (e = 0; e < ENTRIES; e = e + 1) begin
        if (bank_grant[b*ENTRIES+e]) begin
          grant_address[8*b +: 8] = grant_address[8*b +: 8] | {entry_word[10*e+5 +: 5], entry_word[10*e +: 3]};
          grant_column[4*b +: 4] = grant_column[4*b +: 4] | entry_column[4*e +: 4];
        end
        if (bank_reading[b*ENTRIES+e]) begin
          reading_update[64*b +: 64] = reading_update[64*b +: 64] | entry_update[64*e +: 64];
          reading_hit[b] = reading_hit[b] | entry_hit[e];
        end
        entry_grant[e] = entry_grant[e] | bank_grant[b*ENTRIES+e];
      end
  end

  wire [255:0] operand;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_operand
      wire [63:0] current = reading_update[64*k +: 64];
      wire [15:0] old_pair = current[16*upd_slot +: 16];
      wire [15:0] new_pair;
      wire [63:0] merged;

      code_merge u_even (
        .first  (old_pair[7:0]),
        .second (upd_code[7:0]),
        .merged (new_pair[7:0])
      );

      code_merge u_odd (
        .first  (old_pair[15:8]),
        .second (upd_code[15:8]),
        .merged (new_pair[15:8])
      );

      for (s = 0; s < 4; s = s + 1) begin : g_slot
        assign merged[16*s +: 16] = (upd_slot == s) ? new_pair : current[16*s +: 16];
      end

      assign operand[64*k +: 64] = reading_hit[k] ? merged : current;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      rotate_mask <= {4*ENTRIES{1'b0}};
      read_valid <= 4'd0;
      bank_data <= 4'd0;
      bank_merge <= 4'd0;
    end else begin
      rotate_mask <= rotate_next;
      read_valid <= grant_valid;
      bank_data <= read_valid;
      bank_merge <= bank_data;
    end
  end

  always @(posedge clk) begin
    for (b = 0; b < 4; b = b + 1) begin
      if (grant_valid[b]) begin
        read_address[8*b +: 8] <= grant_address[8*b +: 8];
        read_column[4*b +: 4] <= grant_column[4*b +: 4];
      end
      if (bank_data[b])
        merge_update[64*b +: 64] <= operand[64*b +: 64];
    end
  end

  // entry phases
  // an entry is free again once its operand has moved to the bank
  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= {ENTRIES{1'b0}};
      entry_phase <= {2*ENTRIES{1'b0}};
    end else begin
      for (e = 0; e < ENTRIES; e = e + 1) begin
        if (entry_allocate[e]) begin
          entry_valid[e] <= 1'b1;
          entry_phase[2*e +: 2] <= WAIT;
        end else if (entry_valid[e]) begin
          case (entry_phase[2*e +: 2])
            WAIT: begin
              if (entry_grant[e])
                entry_phase[2*e +: 2] <= READ;
            end
            READ: entry_phase[2*e +: 2] <= DATA;
            default: begin
              entry_valid[e] <= 1'b0;
              entry_phase[2*e +: 2] <= WAIT;
            end
          endcase
        end
      end
    end
  end

endmodule
