# release 1.1's routed top with the clusters of the next plan, whose full
# clusters stand within a quarter of a tap buffer's hop of every tap point
source flow/cervia_top_g11_a1/setup.tcl
set spare_plan_file [file dirname [file dirname $build_dir]]/g11_a1_next/spare_plan.txt
