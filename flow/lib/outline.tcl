# a released abstract of this level, so that a new build keeps its outline
# and pins and drops into the same parent
proc released_master {lef} {
  read_lef $lef
  set master [[ord::get_db] findMaster $::level]
  if {$master eq "NULL"} {
    error "$lef has no view of $::level"
  }
  return $master
}

proc released_size {master} {
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# every signal pin on the released pin's layer and shape
proc copy_pins {master} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set copied 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$block findBTerm [$mterm getName]]
    if {$port eq "NULL"} {
      error "the released pin [$mterm getName] is not a port"
    }
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    $pin setPlacementStatus PLACED
    incr copied
  }
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$master findMTerm [$port getName]] eq "NULL"} {
      error "port [$port getName] has no released pin"
    }
  }
  puts "pins: $copied on their released shapes"
}
