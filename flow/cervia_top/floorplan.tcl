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

# pass/fail in the channel between slices 1 and 2, the record stream at the west end
set channel_centre [expr {[dict get $slice_x 2] - ($slice_step - $slice_width) / 2}]
set_io_pin_constraint -pin_names {pf_valid pf_fail} \
  -region bottom:[expr {$channel_centre - 3}]-[expr {$channel_centre + 3}]
set record_pins {rec_valid rec_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend record_pins "rec_data\[$bit\]"
}
set_io_pin_constraint -pin_names $record_pins -region bottom:0-[expr {$core_left + $west_zone}]

# the rest north, clk at the centre. The AHB port keeps one window west of
# clk, its pins that the slave does not read included; left free, the pin
# placer would put those where it finds room, far from the bus.
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
set ahb_pins {}
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match ahb_* $name] || $name in {hclk hresetn}} {
    lappend ahb_pins $name
  } elseif {![string match cap* $name] && $name ni $record_pins && $name ni {pf_valid pf_fail clk}} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $ahb_pins \
  -region top:[expr {$die_width / 2 - $ahb_window_east - $ahb_window_width}]-[expr {$die_width / 2 - $ahb_window_east}]
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# and its pins
if {[info exists released_view]} {
  copy_pins $released
}
