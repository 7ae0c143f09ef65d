# release 1.1's routed top with the reach plan's clusters alone, the base of
# the plan's routed trials
source flow/cervia_top_g11_a1/setup.tcl
set spare_plan_file [file dirname [file dirname $build_dir]]/g11_a1/cervia_top/spare_plan.txt
