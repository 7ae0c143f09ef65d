module sweep_clear_address (
  input wire clk,
  input wire reset_in,
  input wire sweep_start,
  input wire band_clear_start
);

  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  wire reset = reset_in | ~started;

  wire       sweep_active, band_clear_active, row_clear;
  wire [7:0] clear_address;

  sweep u_sweep (
    .clk               (clk),
    .reset             (reset),
    .sweep_start       (sweep_start),
    .band_clear_start  (band_clear_start),
    .sweep_active      (sweep_active),
    .band_clear_active (band_clear_active),
    .row_clear         (row_clear),
    .clear_address     (clear_address)
  );

  wire       mutant_sweep_active, mutant_band_clear_active, mutant_row_clear;
  wire [7:0] mutant_clear_address;

  sweep_mutant u_mutant (
    .clk               (clk),
    .reset             (reset),
    .sweep_start       (sweep_start),
    .band_clear_start  (band_clear_start),
    .sweep_active      (mutant_sweep_active),
    .band_clear_active (mutant_band_clear_active),
    .row_clear         (mutant_row_clear),
    .clear_address     (mutant_clear_address)
  );

  always @(posedge clk) begin
    if (started) begin
      assert (mutant_sweep_active == sweep_active);
      assert (mutant_band_clear_active == band_clear_active);
      assert (mutant_row_clear == row_clear);
      assert (mutant_clear_address == clear_address);
    end
  end

endmodule
