module sweep (
  input  wire       clk,
  input  wire       reset,
  input  wire       sweep_start,
  input  wire       band_clear_start,
  output reg        sweep_active,
  output reg        band_clear_active,
  output wire       row_clear,
  output reg  [7:0] clear_address
);

  // one word a cycle for 256 cycles: every bank in a region sweep, the
  // tally memory and the first 128 cycles of the row memory in a band clear
  always @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      band_clear_active <= 1'b0;
      clear_address <= 8'd0;
    end else if (sweep_active | band_clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        sweep_active <= 1'b0;
        band_clear_active <= 1'b0;
      end
    end else begin
      sweep_active <= sweep_start;
      band_clear_active <= band_clear_start;
    end
  end

  assign row_clear = band_clear_active & ~clear_address[7];

endmodule
