source flow/cervia_top_g11_m1/patch.tcl

# new cells may be stronger than the spares
set patch_masters {
  NAND2 {NAND2xp5_ASAP7_75t_R}
  NOR2  {NOR2xp67_ASAP7_75t_R}
  INV   {INVx1_ASAP7_75t_R}
  AOI22 {AOI22x1_ASAP7_75t_R}
  OAI22 {OAI22x1_ASAP7_75t_R}
  DFF   {DFFHQNx1_ASAP7_75t_R}
}
