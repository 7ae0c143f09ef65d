// bank 2 and its mutant take the same inputs from one copy of the registers
// and the sweep sequencer, wired as in cervia_slice. The registers see the
// original's answers, which is enough because every output of the two banks
// is compared. The rest of the slice is left free.
module bank_pipe_host_store (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [13:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  input  wire        beat_sampled,
  input  wire        beat_applied,
  input  wire        coalesce_drop,
  input  wire [5:0]  event_sum,
  input  wire [5:0]  tally_drop_count,
  input  wire [5:0]  row_drop_count,
  input  wire        record_sent,
  input  wire [5:0]  record_drop_count,
  input  wire        other_ack,
  input  wire [63:0] other_rdata,
  input  wire        other_idle,
  input  wire        read_valid,
  input  wire [7:0]  read_address,
  input  wire [3:0]  read_column,
  input  wire [63:0] merge_update,
  input  wire [63:0] ram_read_data
);

  reg first_cycle = 1'b1;

  always @(posedge clk)
    first_cycle <= 1'b0;

  wire reset = first_cycle;

  // registers and sweep, one copy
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
  wire         sweep_active;
  wire         band_clear_active;
  wire         row_clear;
  wire [7:0]   clear_address;

  // bank 2
  wire         original_host_ack;
  wire [63:0]  original_host_rdata;
  wire         original_ram_enable;
  wire         original_ram_write;
  wire [7:0]   original_ram_address;
  wire [63:0]  original_ram_write_data;
  wire [7:0]   original_event_mask;
  wire [3:0]   original_event_count;
  wire [2:0]   original_event_first;
  wire [9:0]   original_event_word;
  wire [3:0]   original_event_column;
  wire         original_idle;

  bank_pipe #(
    .BANK (2'd2)
  ) original (
    .clk            (clk),
    .reset          (reset),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_column    (read_column),
    .merge_update   (merge_update),
    .clear_write    (sweep_active),
    .clear_address  (clear_address),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_sel       (host_sel),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (original_host_ack),
    .host_rdata     (original_host_rdata),
    .ram_enable     (original_ram_enable),
    .ram_write      (original_ram_write),
    .ram_address    (original_ram_address),
    .ram_write_data (original_ram_write_data),
    .ram_read_data  (ram_read_data),
    .event_mask     (original_event_mask),
    .event_count    (original_event_count),
    .event_first    (original_event_first),
    .event_word     (original_event_word),
    .event_column   (original_event_column),
    .idle           (original_idle)
  );

  wire         mutant_host_ack;
  wire [63:0]  mutant_host_rdata;
  wire         mutant_ram_enable;
  wire         mutant_ram_write;
  wire [7:0]   mutant_ram_address;
  wire [63:0]  mutant_ram_write_data;
  wire [7:0]   mutant_event_mask;
  wire [3:0]   mutant_event_count;
  wire [2:0]   mutant_event_first;
  wire [9:0]   mutant_event_word;
  wire [3:0]   mutant_event_column;
  wire         mutant_idle;

  bank_pipe_mutant #(
    .BANK (2'd2)
  ) mutant (
    .clk            (clk),
    .reset          (reset),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_column    (read_column),
    .merge_update   (merge_update),
    .clear_write    (sweep_active),
    .clear_address  (clear_address),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_sel       (host_sel),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (mutant_host_ack),
    .host_rdata     (mutant_host_rdata),
    .ram_enable     (mutant_ram_enable),
    .ram_write      (mutant_ram_write),
    .ram_address    (mutant_ram_address),
    .ram_write_data (mutant_ram_write_data),
    .ram_read_data  (ram_read_data),
    .event_mask     (mutant_event_mask),
    .event_count    (mutant_event_count),
    .event_first    (mutant_event_first),
    .event_word     (mutant_event_word),
    .event_column   (mutant_event_column),
    .idle           (mutant_idle)
  );

  slice_regs u_regs (
    .*,
    .event_count   (event_sum),
    .host_ack      (original_host_ack | other_ack),
    .host_rdata    (original_host_rdata | other_rdata),
    .pipeline_idle (original_idle & other_idle)
  );

  sweep u_sweep (.*);

  always @* begin
    assert (mutant_host_ack == original_host_ack);
    assert (mutant_host_rdata == original_host_rdata);
    assert (mutant_ram_enable == original_ram_enable);
    assert (mutant_ram_write == original_ram_write);
    assert (mutant_ram_address == original_ram_address);
    assert (mutant_ram_write_data == original_ram_write_data);
    assert (mutant_event_mask == original_event_mask);
    assert (mutant_event_count == original_event_count);
    assert (mutant_event_first == original_event_first);
    assert (mutant_event_word == original_event_word);
    assert (mutant_event_column == original_event_column);
    assert (mutant_idle == original_idle);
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

  // both copies start from one arbitrary state
  `define SAME(name) assume (mutant.name == original.name)

  always @*
    if (first_cycle) begin
      `SAME(host_reading);
      `SAME(host_read_address);
      `SAME(data_valid);
      `SAME(data_host);
      `SAME(data_address);
      `SAME(data_column);
      `SAME(merge_valid);
      `SAME(merge_host);
      `SAME(merge_address);
      `SAME(merge_column);
      `SAME(read_data);
      `SAME(event_mask);
      `SAME(event_count);
      `SAME(event_address);
      `SAME(event_column);
      `SAME(event_first);
      `SAME(write_valid);
      `SAME(write_merge);
      `SAME(write_host);
      `SAME(write_address);
      `SAME(write_data);
    end

endmodule
