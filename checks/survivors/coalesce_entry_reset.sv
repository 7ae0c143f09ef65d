module coalesce_entry_reset (
  input wire        clk,
  input wire        reset_in,
  input wire        test_mode,
  input wire        upd_valid,
  input wire [9:0]  upd_word,
  input wire [3:0]  upd_column,
  input wire [1:0]  upd_slot,
  input wire [15:0] upd_code
);

  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  wire reset = reset_in | ~started;

  wire         coalesce_drop, idle;
  wire [3:0]   read_valid;
  wire [31:0]  read_address;
  wire [15:0]  read_column;
  wire [255:0] merge_update;

  coalesce #(
    .ENTRIES (8)
  ) u_original (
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
    .idle          (idle)
  );

  wire         mutant_coalesce_drop, mutant_idle;
  wire [3:0]   mutant_read_valid;
  wire [31:0]  mutant_read_address;
  wire [15:0]  mutant_read_column;
  wire [255:0] mutant_merge_update;

  coalesce_mutant #(
    .ENTRIES (8)
  ) u_mutant (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .upd_valid     (upd_valid),
    .upd_word      (upd_word),
    .upd_column    (upd_column),
    .upd_slot      (upd_slot),
    .upd_code      (upd_code),
    .coalesce_drop (mutant_coalesce_drop),
    .read_valid    (mutant_read_valid),
    .read_address  (mutant_read_address),
    .read_column   (mutant_read_column),
    .merge_update  (mutant_merge_update),
    .idle          (mutant_idle)
  );

  // registers without reset start alike
  always @* begin
    if (!started) begin
      assume (mutant_read_address == read_address);
      assume (mutant_read_column == read_column);
      assume (mutant_merge_update == merge_update);
    end
  end

  // entry 2 agrees while valid
  // this gives the induction the per-bit terms it needs, because the
  // unit itself never masks word and column with the valid flag
  wire        entry_valid = u_original.entry_valid[2];
  wire [77:0] entry = {u_original.g_entry[2].word, u_original.g_entry[2].column,
                       u_original.g_entry[2].update};
  wire [77:0] mutant_entry = {u_mutant.g_entry[2].word, u_mutant.g_entry[2].column,
                              u_mutant.g_entry[2].update};

  always @* begin
    if (started)
      assert (({78{entry_valid}} & mutant_entry) == ({78{entry_valid}} & entry));
  end

  // outputs
  always @* begin
    if (started) begin
      assert (mutant_coalesce_drop == coalesce_drop);
      assert (mutant_read_valid == read_valid);
      assert (mutant_read_address == read_address);
      assert (mutant_read_column == read_column);
      assert (mutant_merge_update == merge_update);
      assert (mutant_idle == idle);
    end
  end

endmodule

// the gate passes the clock through, and the script turns the flops behind
// it into flops enabled by clock_enable, which is what the latch-based
// cell gives at every rising edge
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  wire clock_enable = enable | test_enable;

  assign gated_clk = clk;

endmodule

module clock_gate_mutant (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  wire clock_enable = enable | test_enable;

  assign gated_clk = clk;

endmodule
