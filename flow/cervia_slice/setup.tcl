set macro_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_128x64.lef]

# the memories have a typical view only, read for both corners
proc macro_libs {corner} {
  return [list \
    $::platform/lib/NLDM/fakeram_256x64.lib \
    $::platform/lib/NLDM/fakeram7_128x64.lib]
}

# floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin 2.16
set macro_halo 2.0
set logic_channel 12.0

# power grid: M5 strap pitch over cells and memories
set m5_strap_pitch 5.4

# routing
set top_layer M6
set signal_layers M2-$top_layer
set clock_layers M4-$top_layer
set pin_layer M5

# placement
set place_density 0.62
set scan_domains {clk {0 1 2 3}}

# clock tree
set memory_masters {fakeram_256x64 fakeram7_128x64}
