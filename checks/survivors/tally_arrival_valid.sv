module tally_arrival_valid (
  input wire        clk,
  input wire        reset_in,
  input wire [31:0] event_mask,
  input wire [39:0] event_word,
  input wire [15:0] event_column,
  input wire        clear_write,
  input wire [7:0]  clear_address,
  input wire        host_req,
  input wire        host_write,
  input wire [1:0]  host_sel,
  input wire [7:0]  host_addr,
  input wire [63:0] host_wdata,
  input wire [63:0] ram_read_data
);

  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  wire reset = reset_in | ~started;

  wire        host_ack;
  wire [63:0] host_rdata;
  wire        ram_enable;
  wire        ram_write;
  wire [7:0]  ram_address;
  wire [63:0] ram_write_data;
  wire [5:0]  tally_drop_count;
  wire        idle;

  tally u_original (
    .clk              (clk),
    .reset            (reset),
    .event_mask       (event_mask),
    .event_word       (event_word),
    .event_column     (event_column),
    .clear_write      (clear_write),
    .clear_address    (clear_address),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_sel         (host_sel),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .ram_read_data    (ram_read_data),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .ram_enable       (ram_enable),
    .ram_write        (ram_write),
    .ram_address      (ram_address),
    .ram_write_data   (ram_write_data),
    .tally_drop_count (tally_drop_count),
    .idle             (idle)
  );

  wire        mutant_host_ack;
  wire [63:0] mutant_host_rdata;
  wire        mutant_ram_enable;
  wire        mutant_ram_write;
  wire [7:0]  mutant_ram_address;
  wire [63:0] mutant_ram_write_data;
  wire [5:0]  mutant_tally_drop_count;
  wire        mutant_idle;

  tally_mutant u_mutant (
    .clk              (clk),
    .reset            (reset),
    .event_mask       (event_mask),
    .event_word       (event_word),
    .event_column     (event_column),
    .clear_write      (clear_write),
    .clear_address    (clear_address),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_sel         (host_sel),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .ram_read_data    (ram_read_data),
    .host_ack         (mutant_host_ack),
    .host_rdata       (mutant_host_rdata),
    .ram_enable       (mutant_ram_enable),
    .ram_write        (mutant_ram_write),
    .ram_address      (mutant_ram_address),
    .ram_write_data   (mutant_ram_write_data),
    .tally_drop_count (mutant_tally_drop_count),
    .idle             (mutant_idle)
  );

  // same state at power-up
  always @* begin
    if (!started) begin
      assume (u_mutant.arrival_valid == u_original.arrival_valid);
      assume (u_mutant.early_dropped == u_original.early_dropped);
      assume (u_mutant.arrival_address == u_original.arrival_address);
      assume (u_mutant.arrival_count == u_original.arrival_count);
      assume (u_mutant.queue_valid == u_original.queue_valid);
      assume (u_mutant.queue_head == u_original.queue_head);
      assume (u_mutant.queue_used == u_original.queue_used);
      assume (u_mutant.queue_dropped == u_original.queue_dropped);
      assume (u_mutant.queue_address == u_original.queue_address);
      assume (u_mutant.queue_count == u_original.queue_count);
      assume (u_mutant.read_valid == u_original.read_valid);
      assume (u_mutant.read_host == u_original.read_host);
      assume (u_mutant.read_address == u_original.read_address);
      assume (u_mutant.read_count == u_original.read_count);
      assume (u_mutant.data_valid == u_original.data_valid);
      assume (u_mutant.data_host == u_original.data_host);
      assume (u_mutant.data_address == u_original.data_address);
      assume (u_mutant.data_count == u_original.data_count);
      assume (u_mutant.merge_valid == u_original.merge_valid);
      assume (u_mutant.merge_host == u_original.merge_host);
      assume (u_mutant.merge_forward == u_original.merge_forward);
      assume (u_mutant.merge_address == u_original.merge_address);
      assume (u_mutant.merge_count == u_original.merge_count);
      assume (u_mutant.read_data == u_original.read_data);
      assume (u_mutant.write_valid == u_original.write_valid);
      assume (u_mutant.write_merge == u_original.write_merge);
      assume (u_mutant.write_host == u_original.write_host);
      assume (u_mutant.write_known == u_original.write_known);
      assume (u_mutant.write_address == u_original.write_address);
      assume (u_mutant.write_data == u_original.write_data);
    end
  end

  // helpers for induction
  // after a reset edge the queue is empty, and after any other edge an
  // absent first arrival has no increments
  always @* begin
    if (started) begin
      assert (u_original.arrival_valid[0] || u_original.arrival_count[7:0] == 8'd0 || u_original.queue_valid == 4'd0);
      assert (u_mutant.arrival_valid == u_original.arrival_valid);
      assert (u_mutant.early_dropped == u_original.early_dropped);
      assert (u_mutant.arrival_address == u_original.arrival_address);
      assert (u_mutant.arrival_count == u_original.arrival_count);
      assert (u_mutant.queue_valid == u_original.queue_valid);
      assert (u_mutant.queue_head == u_original.queue_head);
      assert (u_mutant.queue_used == u_original.queue_used);
      assert (u_mutant.queue_dropped == u_original.queue_dropped);
      assert (u_mutant.queue_address == u_original.queue_address);
      assert (u_mutant.read_valid == u_original.read_valid);
      assert (u_mutant.read_host == u_original.read_host);
      assert (u_mutant.read_address == u_original.read_address);
      assert (u_mutant.read_count == u_original.read_count);
      assert (u_mutant.data_valid == u_original.data_valid);
      assert (u_mutant.data_host == u_original.data_host);
      assert (u_mutant.data_address == u_original.data_address);
      assert (u_mutant.data_count == u_original.data_count);
      assert (u_mutant.merge_valid == u_original.merge_valid);
      assert (u_mutant.merge_host == u_original.merge_host);
      assert (u_mutant.merge_forward == u_original.merge_forward);
      assert (u_mutant.merge_address == u_original.merge_address);
      assert (u_mutant.merge_count == u_original.merge_count);
      assert (u_mutant.read_data == u_original.read_data);
      assert (u_mutant.write_valid == u_original.write_valid);
      assert (u_mutant.write_merge == u_original.write_merge);
      assert (u_mutant.write_host == u_original.write_host);
      assert (u_mutant.write_known == u_original.write_known);
      assert (u_mutant.write_address == u_original.write_address);
      assert (u_mutant.write_data == u_original.write_data);
    end
  end

  // a slot's counts matter only while it is valid, and the reset edge can
  // leave different counts in the slots it empties
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always @* begin
      if (started && u_original.queue_valid[slot])
        assert (u_mutant.queue_count[16*slot +: 16] == u_original.queue_count[16*slot +: 16]);
    end
  end

  // outputs
  always @* begin
    if (started) begin
      assert (mutant_host_ack == host_ack);
      assert (mutant_host_rdata == host_rdata);
      assert (mutant_ram_enable == ram_enable);
      assert (mutant_ram_write == ram_write);
      assert (mutant_ram_address == ram_address);
      assert (mutant_ram_write_data == ram_write_data);
      assert (mutant_tally_drop_count == tally_drop_count);
      assert (mutant_idle == idle);
    end
  end

endmodule
