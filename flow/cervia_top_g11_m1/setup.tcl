# the metal-only revision of the grade's top starts from its routed database,
# over the grade's slice views
source flow/cervia_top_g11/setup.tcl
set slice_dir [file dirname [file dirname $build_dir]]/g11/cervia_slice
set macro_lefs [lreplace $macro_lefs end end $slice_dir/cervia_slice.lef]

# the patch goes onto the spare cells
set patch_cells spares
set patch_slew_limit_ns 0.09

# Each gate takes the free spare of its type nearest to where its nets pull
# it. Taking the taps after the buffers that the released netlist already has
# leaves one net fewer out of reach, but those buffers' nets run on M6.
set patch_mapping pull
set patch_use_buffered_taps 0

# The masks kept are chosen before the patch: M6, M7 and the vias to them.
# Taps and clock leaves with wires there are refused, since the patch route
# lays their nets anew on M1 to M5. The buffered taps are such nets.
set patch_kept_layers {V5 M6 V6 M7}
set patch_route_layers {M1 M5}

# Out of reach as it is, the patch is laid out all the same, so that the
# sign-off measures what the miss costs.
set patch_stop_on_miss 0
