# release 1.2's logic on new cells beside it, every layer changed
source flow/cervia_top_g11_m1/setup.tcl
set patch_cells new

# the routed wires come out longer than the placement's estimate
set patch_slew_limit_ns 0.075
set patch_stop_on_miss 1
unset patch_kept_layers
