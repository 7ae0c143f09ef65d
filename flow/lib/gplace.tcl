source flow/lib/setup.tcl
load_stage 1_floorplan

# a rough placement that the chains are stitched by
global_placement -skip_io -density $place_density
source flow/lib/scan_stitch.tcl

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
save_stage 2_gplace
