add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps over the top's own cells, M7 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# The drop analysis takes each slice's current at the middle of its M6 pins,
# which lay 4.4 um of M6 from the nearest via at a 10.8 um pitch (3.76% of
# drop against 1%). Sixteen straps to a slice pitch put one pair over the
# middle of every slice.
set strap_pitch [expr {$slice_step / 16}]
set strap_offset [expr {fmod($west_zone + $slice_width / 2, $strap_pitch) - 0.272}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants the M6 to M7 cuts further apart than the generator puts them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories: M5 straps over their M4 supply pins, and M6 straps up to the M7
# strap above each. The core's straps left one M5 strap a net over a memory,
# and the record FIFO's 12 mA ran up to 5.4 um along it to the next M6 strap
# (2.6% of drop). The offset keeps the last M5 strap 0.4 um clear of the east
# edge, where the signal pins are.
define_pdn_grid -name memory -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_256x32} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.1
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch {0.08 0.08}

# slices: M7 straps dropped onto their M6 supply pins, with 21 cuts a via
# rather than 6, because each carries a share of a slice's 63 mA
define_pdn_grid -name slice -voltage_domains CORE -macro -cells cervia_slice -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
