lassign $argv out_dir sdc_file revision_dir

source tools/synth_setup.tcl
read_liberty $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib

set_reset_inputs {rst_n hresetn}

# the slice is hardened on its own and comes in later as a layout view
# a revision's folder holds files that replace their namesakes in rtl/
set rtl_files [lsort [glob rtl/*.v]]
if {$revision_dir ne ""} {
  set rtl_files [lmap file $rtl_files {
    set replacement [file join $revision_dir [file tail $file]]
    expr {[file exists $replacement] ? $replacement : $file}
  }]
}
read_rtl -top cervia_top -blackbox cervia_slice $rtl_files

# the constraints source the port budget procedures that lie beside the sign-off command
read_sdc -read_dir /opt/signoff $sdc_file

# the instantiated clock gates stay, also where an enable is constant
set_dont_touch [get_cells -quiet -hierarchical *.u_icg]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types -violators > $out_dir/design_rules.txt
write_size_figures $out_dir/size.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/cervia_top.v
