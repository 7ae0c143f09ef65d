// the clk domain of cervia_top around the solver: the bridge's clk side, the
// top registers (release 1.2 and the mutant side by side), the solver, the
// repair table, the slice bus and the four slices. The script cuts the
// memories, the bridge's synchronizers and request fields, and in each slice
// everything behind its registers but capture and sweep, so their outputs
// are free in every cycle, except that the pipeline's idle keeps the rule
// proved on the slice. The assertions ahead of the last four make the
// invariant that k-induction needs.
module budget_proof (
  input  wire         clk,
  input  wire         reset,
  input  wire [3:0]   cap_valid,
  input  wire [255:0] cap_actual,
  input  wire [255:0] cap_expect,
  input  wire [255:0] cap_mask,
  input  wire [159:0] cap_tag,
  input  wire [3:0]   rec_credit
);

  // reset as the top gives it, one flop later at each slice. It is held from
  // the first cycle, and each pulse is taken to last at least three cycles,
  // because after a shorter one a slice can still answer an access from
  // before it once the bus has left its own reset.
  reg started = 1'b0;
  reg [1:0] reset_length = 2'd0;
  reg [3:0] slice_rst_n;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!reset)
      reset_length <= 2'd0;
    else if (reset_length != 2'd3)
      reset_length <= reset_length + 2'd1;
    slice_rst_n <= {4{~reset}};
  end

  always @*
    if (~started | ((reset_length != 2'd0) & (reset_length != 2'd3)))
      assume (reset);

  // host path
  wire        host_req;
  wire        host_write;
  wire [16:0] host_address;
  wire [31:0] host_wdata;
  wire        host_ack;
  wire        host_error;
  wire [31:0] host_rdata;
  wire        bridge_ready;
  wire        bridge_busy;
  wire        bridge_done;
  wire        bridge_error;
  wire [31:0] bridge_rdata;

  cfg_bridge u_cfg_bridge (
    .hclk           (clk),
    .bridge_reset   (reset),
    .clk_reset_seen (1'b0),
    .start          (1'b0),
    .address        (17'd0),
    .write          (1'b0),
    .wdata          (32'd0),
    .ready          (bridge_ready),
    .busy           (bridge_busy),
    .done           (bridge_done),
    .error          (bridge_error),
    .rdata          (bridge_rdata),
    .clk            (clk),
    .clk_reset      (reset),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_error     (host_error),
    .host_rdata     (host_rdata)
  );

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

  // registers, release 1.2 and mutant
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
  wire        irq;

  top_regs u_top_regs (
    .clk           (clk),
    .reset         (reset),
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
    .irq           (irq)
  );

  wire        mutant_ack;
  wire        mutant_error;
  wire [31:0] mutant_rdata;
  wire        mutant_row_pass;
  wire        mutant_column_pass;
  wire        mutant_table_clear;
  wire [7:0]  mutant_spare_rows;
  wire [7:0]  mutant_spare_cols;
  wire [7:0]  mutant_band;
  wire        mutant_irq;

  top_regs_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_address  (host_address),
    .host_wdata    (host_wdata),
    .regs_ack      (mutant_ack),
    .regs_error    (mutant_error),
    .regs_rdata    (mutant_rdata),
    .row_pass      (mutant_row_pass),
    .column_pass   (mutant_column_pass),
    .table_clear   (mutant_table_clear),
    .spare_rows    (mutant_spare_rows),
    .spare_cols    (mutant_spare_cols),
    .band          (mutant_band),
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
    .irq           (mutant_irq)
  );

  // solver and table
  wire        slice_req;
  wire [1:0]  slice_select;
  wire        slice_write;
  wire [13:0] slice_address;
  wire [31:0] slice_wdata;
  wire        slice_ack;
  wire        slice_error;
  wire [31:0] slice_rdata;
  wire        table_enable;
  wire        table_write;
  wire [7:0]  table_address;
  wire [31:0] table_wdata;
  wire        table_valid;
  wire [31:0] table_read;

  solver u_solver (
    .clk           (clk),
    .reset         (reset),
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
    .slice_req     (slice_req),
    .slice_select  (slice_select),
    .slice_write   (slice_write),
    .slice_address (slice_address),
    .slice_wdata   (slice_wdata),
    .slice_ack     (slice_ack),
    .slice_error   (slice_error),
    .slice_rdata   (slice_rdata),
    .table_enable  (table_enable),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_valid   (table_valid),
    .table_rdata   (table_read)
  );

  repair_table u_repair_table (
    .clk            (clk),
    .reset          (reset),
    .solver_busy    (solver_busy),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .table_ack      (table_ack),
    .table_error    (table_error),
    .table_rdata    (table_rdata),
    .solver_enable  (table_enable),
    .solver_write   (table_write),
    .solver_address (table_address),
    .solver_wdata   (table_wdata),
    .solver_valid   (table_valid),
    .solver_rdata   (table_read)
  );

  // slices
  wire [3:0]   cfg_req;
  wire [3:0]   cfg_write;
  wire [55:0]  cfg_addr;
  wire [127:0] cfg_wdata;
  wire [3:0]   cfg_ack;
  wire [3:0]   cfg_err;
  wire [127:0] cfg_rdata;

  slice_bus u_slice_bus (
    .clk            (clk),
    .reset          (reset),
    .solver_busy    (solver_busy),
    .host_req       (host_req),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .bus_ack        (bus_ack),
    .bus_error      (bus_error),
    .bus_rdata      (bus_rdata),
    .solver_req     (slice_req),
    .solver_select  (slice_select),
    .solver_write   (slice_write),
    .solver_address (slice_address),
    .solver_wdata   (slice_wdata),
    .solver_ack     (slice_ack),
    .solver_error   (slice_error),
    .solver_rdata   (slice_rdata),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata)
  );

  // solver states
  localparam [3:0] IDLE = 4'd0;
  localparam [3:0] HOLD = 4'd1;
  localparam [3:0] HOLD_WAIT = 4'd2;
  localparam [3:0] READ = 4'd3;
  localparam [3:0] READ_WAIT = 4'd4;
  localparam [3:0] PROBE_WAIT = 4'd7;
  localparam [3:0] RELEASE_WAIT = 4'd9;
  localparam [3:0] CLEAR = 4'd10;
  localparam [3:0] FINISH = 4'd11;

  localparam [13:0] HOLD_WORD = 14'h0003;

  wire [3:0] state = u_solver.state;
  wire waiting = (state == HOLD_WAIT) | (state == READ_WAIT) | (state == RELEASE_WAIT);
  wire holding = (state == HOLD) | (state == HOLD_WAIT);
  wire reading = (state >= READ) & (state <= PROBE_WAIT);
  wire solver_owned = u_slice_bus.owner_solver;

  // each slice access, from the bus's request to ack_in, one bit a stage
  wire [27:0] stages;

  // checks, from the end of the first reset cycle on
  reg reset_seen = 1'b0;

  always @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  wire checking = reset_seen & ~reset;

  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_slice
      wire [3:0]  scan_out;
      wire        pf_valid;
      wire        pf_fail;
      wire        rec_valid;
      wire [63:0] rec_data;

      // functional mode: test_mode is 0
      cervia_slice u_slice (
        .clk        (clk),
        .rst_n      (slice_rst_n[index]),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out),
        .cap_valid  (cap_valid[index]),
        .cap_actual (cap_actual[64 * index +: 64]),
        .cap_expect (cap_expect[64 * index +: 64]),
        .cap_mask   (cap_mask[64 * index +: 64]),
        .cap_tag    (cap_tag[40 * index +: 40]),
        .pf_valid   (pf_valid),
        .pf_fail    (pf_fail),
        .rec_valid  (rec_valid),
        .rec_data   (rec_data),
        .rec_credit (rec_credit[index]),
        .cfg_req    (cfg_req[index]),
        .cfg_write  (cfg_write[index]),
        .cfg_addr   (cfg_addr[14 * index +: 14]),
        .cfg_wdata  (cfg_wdata[32 * index +: 32]),
        .cfg_ack    (cfg_ack[index]),
        .cfg_err    (cfg_err[index]),
        .cfg_rdata  (cfg_rdata[32 * index +: 32])
      );

      idle_rule #(
        .PROVE (0)
      ) u_idle_rule (
        .clk           (clk),
        .reset         (u_slice.reset),
        .s1_valid      (u_slice.s1_valid),
        .s1_enabled    (u_slice.s1_enabled),
        .pipeline_idle (u_slice.pipeline_idle)
      );

      wire [6:0] stage = {cfg_req[index], u_slice.u_regs.request, u_slice.u_regs.op_valid,
        u_slice.u_regs.respond, u_slice.u_regs.host_wait, cfg_ack[index], u_slice_bus.ack_in[index]};

      assign stages[7 * index +: 7] = stage;

      // the access in the bus's registers, and the one the slice took last
      wire        bus_write = cfg_write[index];
      wire [13:0] bus_address = cfg_addr[14 * index +: 14];
      wire        bus_set = cfg_wdata[32 * index];
      wire        taken_write = u_slice.u_regs.write;
      wire [13:0] taken_address = u_slice.u_regs.addr;
      wire        taken_set = u_slice.u_regs.wdata[0];

      wire bus_hold = bus_write & (bus_address == HOLD_WORD) & bus_set;
      wire bus_release = bus_write & (bus_address == HOLD_WORD) & ~bus_set;
      wire bus_read = ~bus_write & ((bus_address[13:9] == 5'h04) | (bus_address[13:8] == 6'h0A));
      wire taken_hold = taken_write & (taken_address == HOLD_WORD) & taken_set;
      wire taken_release = taken_write & (taken_address == HOLD_WORD) & ~taken_set;
      wire taken_read = ~taken_write & ((taken_address[13:9] == 5'h04) | (taken_address[13:8] == 6'h0A));
      wire taken_memory = (taken_address[13:9] == 5'h04) | (taken_address[13:8] == 6'h0A)
        | (taken_address[13:11] == 3'h2);

      wire bus_kind = (state == HOLD_WAIT) ? bus_hold : (state == READ_WAIT) ? bus_read : bus_release;
      wire taken_kind = (state == HOLD_WAIT) ? taken_hold : (state == READ_WAIT) ? taken_read : taken_release;

      // nothing that an earlier access started is still on its way
      wire settled = ~u_slice.sweep_start & ~u_slice.band_clear_start
        & (~u_slice.sweep_active | u_slice.u_regs.sweep_seen)
        & (~u_slice.band_clear_active | u_slice.u_regs.band_seen)
        & (~u_slice.s1_enabled | u_slice.capture_enable)
        & (~u_slice.u_regs.idle_seen | u_idle_rule.idle_before)
        & ~u_slice.reset & slice_rst_n[index];

      // the state in which a slice takes the hold, and keeps it
      wire quiet = u_slice.u_regs.hold & ~u_slice.u_regs.sweep_seen & ~u_slice.u_regs.band_seen
        & ~u_slice.sweep_active & ~u_slice.band_clear_active & ~u_slice.sweep_start
        & ~u_slice.band_clear_start & ~u_slice.capture_enable & ~u_slice.s1_enabled
        & u_slice.u_regs.idle_seen & u_idle_rule.idle_before
        & ~u_slice.reset & slice_rst_n[index];

      wire held = holding & (u_solver.slice > index);
      wire granted = (state == HOLD_WAIT) & (u_solver.slice == index)
        & ((u_slice.u_regs.respond & ~u_slice.u_regs.refused) | (cfg_ack[index] & ~cfg_err[index])
          | (u_slice_bus.ack_in[index] & ~u_slice_bus.error_in[index]));
      wire refusal = (u_slice.u_regs.respond & u_slice.u_regs.refused) | (cfg_ack[index] & cfg_err[index])
        | (u_slice_bus.ack_in[index] & u_slice_bus.error_in[index])
        | (u_slice.u_regs.op_valid & u_slice.u_regs.refuse);

`ifndef INVERTED
      always @*
        if (checking) begin
          // solver accesses go to the solver's slice, of the kind its state waits for
          assert (!((|stage) & solver_owned) | ((u_solver.slice == index)
            & (~cfg_req[index] | bus_kind) & (~(|stage[5:0]) | taken_kind)));
          // the slice waits on its memories only for a memory access
          assert (!u_slice.u_regs.host_wait | (taken_memory & (~taken_write | taken_address[0])));
          // an access reaches a slice that has settled
          assert (!(cfg_req[index] | u_slice.u_regs.request | u_slice.u_regs.op_valid
            | u_solver.slice_req | u_slice_bus.host_issue) | settled);
          // a slice stays quiet from its accepted hold until its release
          assert (!(held | reading | granted) | quiet);
          // and refuses nothing while the solver reads
          assert (!reading | ~refusal);
          assert (u_idle_rule.reset_seen);
        end
`endif
    end
  endgenerate

  // one slice access at a time, and only the solver's while it is busy
  wire [4:0] slice_accesses = $countones({stages, u_slice_bus.solver_ack, u_solver.slice_req, u_slice_bus.host_issue});
  wire solver_access = ((|stages) | u_slice_bus.solver_ack) & solver_owned;
  wire host_slice_access = u_slice_bus.host_issue | ((|stages) & ~solver_owned);

  // one host access at a time, while the bridge waits for it
  wire [4:0] host_accesses = $countones({host_req, regs_ack, u_repair_table.host_enable, u_repair_table.refused,
    u_repair_table.operation & u_repair_table.operation_host, table_ack, u_slice_bus.refused, bus_ack,
    stages & {28{~solver_owned}}});

  wire solver_request = (state == HOLD_WAIT)
    ? (u_solver.slice_write & (u_solver.slice_address == HOLD_WORD) & u_solver.slice_wdata[0])
    : (state == READ_WAIT)
    ? (~u_solver.slice_write & ((u_solver.slice_address[13:9] == 5'h04) | (u_solver.slice_address[13:8] == 6'h0A)))
    : (u_solver.slice_write & (u_solver.slice_address == HOLD_WORD) & ~u_solver.slice_wdata[0]);

  wire kind_counts_zero = solver_pass_column ? (used_columns == 64'd0) : (used_rows == 64'd0);
  wire kind_budget = solver_pass_column ? |solver_status[15:12] : |solver_status[11:8];
  wire stopped = solver_done & ~solver_pass_clear & solver_status[3];

  always @*
    if (checking) begin
`ifdef INVERTED
      // wrong on purpose: a pass stopped at a refused hold breaks it
      assert (!stopped | kind_budget);
`else
      // accesses
      assert (slice_accesses <= 5'd1);
      assert (!u_solver.slice_req | (waiting & (u_solver.slice_select == u_solver.slice) & solver_request));
      assert (!solver_access | waiting);
      assert (!waiting | u_solver.slice_req | solver_access);
      assert (!host_slice_access | (~solver_busy & ~row_pass & ~column_pass & ~table_clear));
      assert (host_accesses <= 5'd1);
      assert ((host_accesses == 5'd1) == (u_cfg_bridge.clk_state == 2'd1));
      assert (!(row_pass | column_pass | table_clear) | regs_ack);

      // solver
      assert ((state != IDLE) == solver_busy);
      assert (!solver_done | (state == IDLE));
      assert (!u_solver.clearing | (state == IDLE) | (state == CLEAR) | (state == FINISH));
      assert (!((state == READ_WAIT) & u_slice_bus.solver_ack) | ~u_slice_bus.answer_error);
      assert (!(holding | reading) | ~u_solver.slice_failed);

      // a stopped pass leaves its kind's counts and budget bits at 0
      assert (!holding | kind_counts_zero);
      assert (!u_solver.slice_failed | kind_counts_zero);
      assert (!(u_solver.slice_failed & ((state == IDLE) | u_solver.clearing)) | ~kind_budget);

      // so the mutant's budget event, and with it the interrupt, is release 1.2's
      assert (u_mutant.budget_event == u_top_regs.budget_event);
      assert (u_mutant.irq_status == u_top_regs.irq_status);
      assert (u_mutant.irq_enable == u_top_regs.irq_enable);
      assert (mutant_irq == irq);
`endif
      cover (stopped);
    end

endmodule
