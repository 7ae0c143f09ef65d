# the first clock gate loses its test enable, so in shift mode its flops follow
# the functional enable and the chains through them break
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie_low]
set low [odb::dbNet_create $block case_test_enable_low]
[$tie findITerm L] connect $low
set pin [$gate findITerm SE]
$pin disconnect
$pin connect $low
puts "test enable of [$gate getName] tied low"
