set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

# slices stand in a row under the north strip, east of the memory zone
set slices [lsort [lmap inst [macros] {
  expr {[[$inst getMaster] getName] eq "cervia_slice" ? $inst : [continue]}
}]]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# 0.432 um is both eight sites and nine M5 tracks, so slice pins land on the top's tracks
set slice_step [snap [expr {$slice_width + $slice_channel}] 0.432]
set core_width [snap [expr {$west_zone + 3 * $slice_step + $slice_width + $slice_lift}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]

# the slices set the width, and the north strip takes what the aspect leaves
set core_height [expr {round(($die_width / $die_aspect - 2 * $core_margin) / 2.16) * 2.16}]
set die_height [expr {$core_height + 2 * $core_margin}]
set north_strip [expr {$core_height - $slice_lift - $slice_height}]

# a build with a released view must come out on its outline
if {[info exists released_view]} {
  source flow/lib/outline.tcl
  set released [released_master $released_view]
  lassign [released_size $released] released_width released_height
  if {abs($released_width - $die_width) > 0.001 || abs($released_height - $die_height) > 0.001} {
    error "die $die_width x $die_height, released $released_width x $released_height"
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set derivation [open $build_dir/floorplan.rpt w]
puts $derivation [format "slice                      %9.3f x %.3f um" $slice_width $slice_height]
puts $derivation [format "slice pitch                %9.3f um, channel %.3f um" $slice_step [expr {$slice_step - $slice_width}]]
puts $derivation [format "north strip                %9.3f um" $north_strip]
puts $derivation [format "core                       %9.3f x %.3f um" $core_width $core_height]
puts $derivation [format "die                        %9.3f x %.3f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]
close $derivation

# slices unmirrored, so every channel keeps the ball order on its south pins
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set slice_x {}
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$core_left + $west_zone + $index * $slice_step}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_bottom + $slice_lift}]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set slice_x $index $x
}

# record FIFO low at the west end, near the rec pins, repair table above it; pins face east
set fifo [find_macro fakeregfile_128x64 {record_fifo}]
set table [find_macro fakeram7_256x32 {repair_table}]
set memory_x [expr {$core_left + $macro_halo}]
place_macro -macro_name [$fifo getName] -location [list $memory_x [expr {$core_bottom + $slice_lift}]] -orientation MY -exact
place_macro -macro_name [$table getName] \
  -location [list $memory_x [expr {$core_top - [microns [[$table getMaster] getHeight]]}]] -orientation MY -exact
$fifo setPlacementStatus FIRM
$table setPlacementStatus FIRM

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# each channel's capture pins straight under the slice pins they feed
source flow/ball_order.tcl
set slice_pins {}
foreach mterm [$slice_master getMTerms] {
  set box [$mterm getBBox]
  dict set slice_pins [$mterm getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
dict for {index x} $slice_x {
  foreach pin $ball_order {
    set port [regsub {^cap_} $pin "cap${index}_"]
    place_pin -pin_name $port -layer $pin_layer -location [list [expr {$x + [dict get $slice_pins $pin]}] 0] -force_to_die_boundary
  }
}

# clk at the centre of the north edge
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# Every other pin stands where release 1.0's pin placer put it, which later
# layouts keep so that each drops into release 1.0's place in the chip:
# pass/fail in 6 um of the channel between slices 1 and 2, the record stream
# south within the west zone, the AHB port and hclk and hresetn in one window
# west of clk (its unread pins too, which the placer would otherwise have put
# far from the bus), and the rest north.
set table [open flow/cervia_top/released_pins.txt]
set released_pins [split [read $table] \n]
close $table
foreach line $released_pins {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x0 y0 x1 y1
  if {[string match cap* $name] || $name eq "clk"} {
    continue
  }
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "the released pin $name is not a port"
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] == 0} {
    error "no place for the pin [$port getName]"
  }
}

# and its pins
if {[info exists released_view]} {
  copy_pins $released
}
