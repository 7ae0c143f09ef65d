// kit icg as its cell model has it. formalff -declockgate turns the flops
// behind it into enabled flops on clk, so the proof runs on one clock.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// macros and the synchronizer flop stay empty, and their outputs are cut
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);
endmodule

module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);
endmodule

module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in, output [31:0] rd_out);
endmodule

module DFFHQNx1_ASAP7_75t_R (input D, input CLK, output QN);
endmodule
