set slice_dir [file dirname $build_dir]/cervia_slice
set macro_lefs [list \
  $platform/lef/fakeregfile_128x64.lef \
  $platform/lef/fakeram7_256x32.lef \
  $slice_dir/cervia_slice.lef]

# the memories have a typical view only; the slice has one view a corner
proc macro_libs {corner} {
  return [list \
    $::platform/lib/NLDM/fakeregfile_128x64.lib \
    $::platform/lib/NLDM/fakeram7_256x32.lib \
    $::slice_dir/cervia_slice_$corner.lib]
}

# floorplan
set west_zone 30.0
set slice_channel 10.0
set slice_lift 2.16
set die_aspect 5.0
set core_margin 2.16
set macro_halo 1.0
# the AHB pins' window on the north edge: its width, and its east end west of clk
set ahb_window_width 35.0
set ahb_window_east 45.0

# routing
set top_layer M7
set signal_layers M2-$top_layer
set clock_layers M4-$top_layer
set pin_layer M5

# placement
set place_density 0.55
set scan_domains {clk {16 17 18} hclk {19}}

# clock tree
set memory_masters {fakeregfile_128x64 fakeram7_256x32}

# Every port budget counts from the mean clock arrival at the registers, which
# must stay within 10 ps of release 1.0's at each corner in every later
# layout, since each replaces release 1.0's top in the chip. The stock tree
# moved by up to 43 ps between placements. A tree of BUFx8 and larger comes
# out earlier, and delay at each root then brings the mean arrival as placed
# to release 1.0's at both corners (measured on release 1.0's tree stage, as
# the sign-off's port budgets count it).
set clock_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_arrival_target {clk {slow 487.4 fast 265.4} hclk {slow 86.5 fast 45.6}}
