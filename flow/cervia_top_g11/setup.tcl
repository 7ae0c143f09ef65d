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

# Closing ECO after routing (7_close). Flat timing with the slices counts the
# port budgets from the mean arrival of all registers, about 20 ps before the
# top's own, so outputs need more setup and rec_ready more hold than the top
# alone shows; the margins below cover that. The root buffer or a delay cell
# brings the routed clk tree back within the tolerance of release 1.0's mean
# arrival, and hold buffers come off the scan outputs while hold stays over
# its target.
set released_arrivals runs/released_arrivals.txt
set close_arrival_tolerance 5.0
set close_root_masters {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set close_root_cells {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set close_scan_setup_target 35.0
set close_scan_hold_target 40.0
set close_setup_margin 35.0
set close_hold_margin 12.0
set close_early_inputs {rec_ready}
set close_early_input_ps 25.0
set close_rounds 4
