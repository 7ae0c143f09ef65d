// The two bits of release 1.2 are laid on spare DFFHQNx1 flops, which have
// neither reset nor scan, so they take the synchronous clear from the clk
// domain's synchronized reset, as every register here does, and stay off the
// scan chains.
module top_regs (
  input  wire        clk,
  input  wire        reset,
  input  wire        host_req,
  input  wire        host_write,
  input  wire [16:0] host_address,
  input  wire [31:0] host_wdata,
  output reg         regs_ack,
  output reg         regs_error,
  output reg  [31:0] regs_rdata,
  output reg         row_pass,
  output reg         column_pass,
  output reg         table_clear,
  output reg  [7:0]  spare_rows,
  output reg  [7:0]  spare_cols,
  output reg  [7:0]  band,
  input  wire        solver_busy,
  input  wire [15:0] solver_status,
  input  wire [15:0] not_placed,
  input  wire [8:0]  next_free,
  input  wire [63:0] used_rows,
  input  wire [63:0] used_columns,
  input  wire        solver_done,
  input  wire        solver_failed,
  input  wire        solver_column,
  input  wire        solver_clear,
  output reg         irq
);

  reg [2:0] irq_enable;
  reg [2:0] irq_status;

  // repair budget exceeded, from the kind of the pass that ended: the other
  // kind's bits are left from its last pass, a table clear recomputes none,
  // and a pass stopped by a slice error never counts
  wire row_budget = |solver_status[11:8];
  wire column_budget = |solver_status[15:12];
  wire budget_event = solver_done & ~solver_clear & ~solver_status[3]
    & (solver_column ? column_budget : row_budget);

  // everything the table and the slice windows leave is answered here
  wire table_range = (host_address[16:8] == 9'h004);
  wire slice_range = (host_address[16:14] != 3'd0) & (host_address[16:14] <= 3'd4);
  wire claim = host_req & ~table_range & ~slice_range;
  wire in_block = (host_address[16:6] == 11'h001);
  wire [5:0] offset = host_address[5:0];

  // register select
  wire select_command = in_block & (offset == 6'h00);
  wire select_status = in_block & (offset == 6'h01);
  wire select_spare = in_block & (offset == 6'h02);
  wire select_band = in_block & (offset == 6'h03);
  wire select_not_placed = in_block & (offset == 6'h04);
  wire select_next_free = in_block & (offset == 6'h05);
  wire select_used = in_block & (offset[5:2] == 4'h2);
  wire select_irq_enable = in_block & (offset == 6'h0C);
  wire select_irq_status = in_block & (offset == 6'h0D);

  wire read_only = select_status | select_not_placed | select_next_free | select_used;
  wire writable = select_command | select_spare | select_band | select_irq_enable | select_irq_status;
  wire one_command = (host_wdata == 32'd1) | (host_wdata == 32'd2) | (host_wdata == 32'd4);
  wire command_refused = select_command & (solver_busy | ~one_command);
  wire write_error = ~writable | command_refused;
  wire read_error = ~(read_only | writable);
  wire access_error = host_write ? write_error : read_error;
  wire write_strobe = claim & host_write & ~write_error;

  // read data
  wire [1:0] used_index = offset[1:0];
  wire [15:0] used_row = used_rows[16 * used_index +: 16];
  wire [15:0] used_column = used_columns[16 * used_index +: 16];
  reg  [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (select_status)
      read_value = {16'd0, solver_status};
    if (select_spare)
      read_value = {16'd0, spare_cols, spare_rows};
    if (select_band)
      read_value = {24'd0, band};
    if (select_not_placed)
      read_value = {16'd0, not_placed};
    if (select_next_free)
      read_value = {23'd0, next_free};
    if (select_used)
      read_value = {used_column, used_row};
    if (select_irq_enable)
      read_value = {29'd0, irq_enable};
    if (select_irq_status)
      read_value = {29'd0, irq_status};
  end

  always @(posedge clk)
    if (reset) begin
      regs_ack <= 1'b0;
      row_pass <= 1'b0;
      column_pass <= 1'b0;
      table_clear <= 1'b0;
      spare_rows <= 8'd0;
      spare_cols <= 8'd0;
      band <= 8'd0;
      irq_enable <= 3'd0;
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      regs_ack <= claim;
      row_pass <= write_strobe & select_command & host_wdata[0];
      column_pass <= write_strobe & select_command & host_wdata[1];
      table_clear <= write_strobe & select_command & host_wdata[2];
      if (write_strobe & select_spare) begin
        spare_rows <= host_wdata[7:0];
        spare_cols <= host_wdata[15:8];
      end
      if (write_strobe & select_band)
        band <= host_wdata[7:0];
      if (write_strobe & select_irq_enable)
        irq_enable <= host_wdata[2:0];
      // an event wins over a clear in the same cycle
      if (write_strobe & select_irq_status)
        irq_status <= (irq_status & ~host_wdata[2:0]) | {budget_event, solver_failed, solver_done};
      else
        irq_status <= irq_status | {budget_event, solver_failed, solver_done};
      irq <= |(irq_status & irq_enable);
    end

  always @(posedge clk)
    if (claim) begin
      regs_error <= access_error;
      regs_rdata <= host_write ? 32'd0 : read_value;
    end

endmodule
