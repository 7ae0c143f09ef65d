# One mode a session. The parasitics are read before the constraints, so that
# the port delays take their reference register from the final clock tree.
source flow/lib/setup.tcl
read_db $build_dir/$::env(STAGE).odb
set out_dir $::env(OUT_DIR)
dict for {corner process} $corners {
  read_spef -corner $corner $out_dir/${level}_$corner.spef
}

set clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 6 $out_dir/${level}_$::env(MODE).sdc
