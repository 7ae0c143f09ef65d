set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

# core size from the netlist, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "" && ![is_sync_flop $inst]} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# the macro tier must fit across the core: three pairs, each around its channel
set sram_width [microns [[[find_macro fakeram_256x64 {bank\D*0}] getMaster] getWidth]]
set tier_width [expr {6 * $sram_width + 3 * $logic_channel + 4 * $macro_halo}]
set core_width [expr {max(sqrt($core_area * $core_aspect), $tier_width)}]

# 2.16 um is both eight rows and 45 M4 tracks, so macros flush with the top sit on track
set core_height [snap [expr {$core_area / $core_width}] 2.16]
set core_width [snap $core_width [expr {8 * $site_width}]]

# a build with a released view keeps its outline
if {[info exists released_view]} {
  source flow/lib/outline.tcl
  set released [released_master $released_view]
  lassign [released_size $released] die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
}

set derivation [open $build_dir/floorplan.rpt w]
puts $derivation [format "cell area with scan twins  %9.1f um2" $cell_area]
puts $derivation [format "macro area                 %9.1f um2" $macro_area]
puts $derivation [format "core area at %.0f%%         %9.1f um2" [expr {100 * $core_utilization}] $core_area]
puts $derivation [format "macro tier width           %9.2f um" $tier_width]
puts $derivation [format "core                       %9.3f x %.3f um" $core_width $core_height]
puts $derivation [format "utilization after snapping %9.1f %%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $derivation

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro tier: three facing pairs along the north edge, the west one of each mirrored
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_top [microns [$core yMax]]
set pairs [list \
  [find_macro fakeram_256x64 {bank\D*0}] [find_macro fakeram_256x64 {bank\D*1}] \
  [find_macro fakeram_256x64 {tally}] [find_macro fakeram7_128x64 {row}] \
  [find_macro fakeram_256x64 {bank\D*2}] [find_macro fakeram_256x64 {bank\D*3}]]
for {set pair 0} {$pair < 3} {incr pair} {
  set centre [expr {$core_left + (2 * $pair + 1) * $core_width / 6.0}]
  set west [lindex $pairs [expr {2 * $pair}]]
  set east [lindex $pairs [expr {2 * $pair + 1}]]
  set west_x [snap [expr {$centre - $logic_channel / 2 - $sram_width}] $site_width]
  set east_x [expr {$west_x + $sram_width + $logic_channel}]
  foreach inst [list $west $east] x [list $west_x $east_x] orient {MY R0} {
    set height [microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# rows, taps and end caps; the halo is the keep-out around each macro
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# capture pins along the south edge, west to east in ball order
source flow/ball_order.tcl
set pitch [expr {$core_width / [llength $ball_order]}]
set index 0
foreach pin $ball_order {
  set x [expr {$core_left + ($index + 0.5) * $pitch}]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -force_to_die_boundary
  incr index
}

# the rest enter from the north, clk at the centre
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {$name ni $ball_order && $name ne "clk"} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# and its pins
if {[info exists released_view]} {
  copy_pins $released
}
