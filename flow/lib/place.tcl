source flow/lib/setup.tcl
load_stage 2_gplace

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
optimize_mirroring

# rebuffering and legalizing move wires, so slews are mended once more
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 3_place
source flow/lib/report.tcl
save_stage 3_place
