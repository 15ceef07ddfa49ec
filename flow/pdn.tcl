# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M8 and M9, joined by stacked vias, so that M3
# to M7 carry only signals and the stacks. Each net repeats every 5.4 um on
# M9, so that the narrowest macro (8.36 um) always has a whole strap of both.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.35

# The M8 straps lie over lanes of two removed rows (see the floorplan), since
# a strap over live rails blocks the stacks of the rails of the other net.
set m8_width 0.1
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr { 2 * $::env(M8_LANE_PITCH) }] \
  -spacing [expr { $::env(M8_LANE_PITCH) - $m8_width }] -offset $::env(M8_LANE_FIRST)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' rails are horizontal M4 wires, reached by stacks from the M9 straps.
# The state register files draw the most current for their size and set the
# worst drop, so their rails take a stack at every strap crossing. A stack as
# wide as the strap (7 cuts) leaves 0.716 um of M7 across, over the deck's
# 0.64 um limit (M7.W.2), and one of 5 cuts leaves M5 pads at an even multiple
# of the minimum width (M5.W.3), so it takes 4 cuts.
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid register_files -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
