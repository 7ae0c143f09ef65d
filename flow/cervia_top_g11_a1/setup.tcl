# release 1.2's logic on new cells beside it, every layer changed
source flow/cervia_top_g11_m1/setup.tcl
set patch_cells new

# the routed wires come out longer than the placement's estimate
set patch_slew_limit_ns 0.075
set patch_stop_on_miss 1
unset patch_kept_layers

# Spares placed by reach from release 1.1's routed top: full clusters with
# the flop last (index 12), tap points beside the registers and decodes that a
# change may tap, and hop points that join clusters beyond a buffer's reach.
set spare_plan_cluster {NAND2x1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 INVx2 XOR2x1 BUFx2 HB1xp67 BUFx6f DFFHQNx1}
set spare_plan_tap {BUFx2}
set spare_plan_hop {BUFx6f}
set spare_plan_file $build_dir/spare_plan.txt
