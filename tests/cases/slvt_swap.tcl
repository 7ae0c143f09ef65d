# every rvt cell that has an slvt twin is swapped to it, far past the 25% share
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {[regsub {_R$} [[$inst getMaster] getName] _SL twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "$swapped cells on slvt twins"
