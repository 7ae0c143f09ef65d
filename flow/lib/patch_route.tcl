# The metal-only patch's route, in a session of its own from the scratch DEF,
# where every other signal net is special and stays as it is. The patch's nets
# are routed on the layers that the patch may change.
source flow/lib/setup.tcl
read_def $build_dir/7_patch.scratch.def
lassign $patch_route_layers bottom top
set_routing_layers -signal M2-$top -clock M2-$top
global_route -congestion_report_file $build_dir/7_patch.congestion.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build_dir/7_patch.drc.rpt \
  -droute_end_iter 64 -verbose 0
write_def $build_dir/7_patch.routed.def
