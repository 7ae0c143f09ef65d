# the 1.1 GHz grade builds the same slice; what differs from release 1.0 follows
source flow/cervia_slice/setup.tcl

# floorplan: the outline and pins of release 1.0's slice, from its abstract
set released_view [file dirname [file dirname $build_dir]]/cervia_slice/cervia_slice.lef

# Power grid: the drop scales with the clock, and 0.93% at 1.0 GHz would
# pass the 1.0% share at 1.1 GHz. M5 straps at half the pitch took the drop to
# 0.60% at 1.0 GHz with the routing clean (runs record of the strap pitch).
set m5_strap_pitch 2.7

# clock tree: a stronger root buffer
set clock_root_buffer BUFx16f_ASAP7_75t_R

# scan chains walk back north, so that each ends near its scan_out pin
set scan_return 1

# Spare cells: about 1% of the routed cell area in clusters clear of the
# macros by half a logic channel, which keeps them out of the channels and
# the rows beside the macros. The share counts the netlist's area, which
# repair grows by a third.
set spare_cluster {NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 INVx1 INVx1 INVx2 AOI22xp5 AOI22xp5 OAI22xp5 OAI22xp5 XOR2xp5 BUFx2 DFFHQNx1 DFFHQNx1}
set spare_vt R
set spare_share 0.012
set spare_clearance 6.0
