# the flow's scan_replace fails on this kit, so each flop is rebuilt on its
# scan twin here; SI and SE stay open until the chains are stitched
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq "" || [is_sync_flop $inst]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan swap: $swapped flops on scan twins"
