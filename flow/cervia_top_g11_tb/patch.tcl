# A term from the solver into the pass/fail register in the channel between
# slices 1 and 2: the chip's fail output is also set when a repair pass ends.
# The solver stands about 130 um from the channel, so its tap hops on spare
# buffers.
source flow/cervia_top_g11_ta/patch.tcl

set patch_taps {
  done_n     {u_solver.done_event QN}
  fail_next  {u_passfail.pf_fail D}
}
set patch_buffered_taps {}
set patch_gates {
  fail_next_n INV   {fail_next}
  fail_d      NAND2 {done_n fail_next_n}
}
set patch_drives {
  {u_passfail.pf_fail D} fail_d
}
set patch_registers {}
