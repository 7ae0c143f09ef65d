# Release 1.2's patch with the mapping of the reach plan: the plan's x1 gates
# beside the released clusters' weaker ones, and a spare buffer on every tap
# whose driver lies beyond the reach of a register output at SS (12 um, the
# plan's figure for a scan flop's QN at its present load), with BUFx6f hops
# within their own reach (90 um) towards the gate.
source flow/cervia_top_g11_m1/patch.tcl
set patch_masters {
  NAND2 {NAND2x1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R}
  NOR2  {NOR2x1_ASAP7_75t_R NOR2xp33_ASAP7_75t_R}
  INV   {INVx2_ASAP7_75t_R INVx1_ASAP7_75t_R}
  AOI22 {AOI22x1_ASAP7_75t_R AOI22xp5_ASAP7_75t_R}
  OAI22 {OAI22x1_ASAP7_75t_R OAI22xp5_ASAP7_75t_R}
  DFF   {DFFHQNx1_ASAP7_75t_R}
  BUF   {BUFx2_ASAP7_75t_R}
  HOP   {BUFx6f_ASAP7_75t_R}
}
set patch_tap_reach_um 12.0
set patch_hop_reach_um 90.0
