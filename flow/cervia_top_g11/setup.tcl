# the 1.1 GHz grade builds the same top over the grade's slices; what differs
# from release 1.0 follows
source flow/cervia_top/setup.tcl

# floorplan: the outline and pins of release 1.0's top, from its hand-off abstract
set released_view [file dirname [file dirname $build_dir]]/handoff/a/cervia_top/cervia_top.lef

# scan chains walk back north, so that each ends near its scan_out pin
set scan_return 1

# Spare cells: about 1% of the routed cell area in clusters clear of the
# macros by half a slice channel, which keeps them out of the channels and
# the rows beside the slices and memories. The share counts the netlist's
# area, which repair of the long wires here grows by three quarters.
set spare_cluster {NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 INVx1 INVx1 INVx2 AOI22xp5 AOI22xp5 OAI22xp5 OAI22xp5 XOR2xp5 BUFx2 DFFHQNx1 DFFHQNx1}
set spare_vt R
set spare_share 0.018
set spare_clearance 5.0
