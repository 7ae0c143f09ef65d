# the grade's top with the repair-budget interrupt, laid out anew from its own
# netlist with the grade's settings, over the grade's slice views
source flow/cervia_top_g11/setup.tcl
set slice_dir [file dirname [file dirname $build_dir]]/g11/cervia_slice
set macro_lefs [lreplace $macro_lefs end end $slice_dir/cervia_slice.lef]

# Spares placed by reach from the routed top: full clusters with the flop
# last (index 12), tap points beside the registers and decodes that a change
# may tap, and hop points that join clusters beyond a buffer's reach.
set spare_plan_cluster {NAND2x1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 INVx2 XOR2x1 BUFx2 HB1xp67 BUFx6f DFFHQNx1}
set spare_plan_tap {BUFx2}
set spare_plan_hop {BUFx6f}
set spare_plan_file $build_dir/spare_plan.txt
