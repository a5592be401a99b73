# Port slice power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under M5 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Add one strap pair down the middle of the VOQ column. The drop analysis
# draws a memory's current at the middle of each M4 supply bar, and the
# regular pair crosses the VOQ bars about 1.7 um west of it, so a VOQ
# memory's 3 mW through 14 bars a rail, one via each, took 0.654% in run v3.
# The pair runs the full core height and stays clear of the bank channels.
source $::env(FLOW_DIR)/plan.tcl
set voq_middle [expr {$voq_x + $voq_width / 2}]
set voq_offset [expr {$voq_middle - (0.12 + 0.072) / 2 - $core_x0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [format %.3f $voq_offset] -number_of_straps 1

# Add one more pair 0.5 um inside the rows that start east of the VOQ
# column. The regular pair in the 2 um gap beside bank 0 ends just short of
# those rows, so their rails lose the via stacks there (PDN-0195) and are fed
# only from the straps 5.4 um east, while the clock tree puts its pad
# buffers at that row end.
set row_start [expr {$voq_x + $voq_width + $halo}]
set row_offset [expr {$row_start + 0.5 - $core_x0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [format %.3f $row_offset] -number_of_straps 1

# Add the same pair inside the rows east of bank 0, at the west end of its
# pin channel. The regular pairs there run over the bank, 2.6 um short of
# the rows, and the clock tree stacks its pad buffers at that row end
# (build F: 0.745% under a column of seven BUFx24).
set bank_row_start [expr {$bank_x0 + $bank_width + $halo}]
set bank_row_offset [expr {$bank_row_start + 0.5 - $core_x0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [format %.3f $bank_row_offset] -number_of_straps 1

# Add the same pair 0.5 um inside the rows that end at the VOQ column's
# west edge. Their rails are fed from the west only, the nearest regular
# pair standing 3.3 um short of their end, and the clock tree stacked nine
# BUFx24 pads at x = 19.3 um there (build H: 0.655% on VDD, 0.764% on VSS).
set row_end [expr {$voq_x - $halo}]
set west_row_offset [expr {$row_end - 0.5 - (0.12 + 0.072 + 0.12) - $core_x0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [format %.3f $west_row_offset] -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories: the M5 straps pass over them and drop onto their M4 supply bars
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram7_64x21} \
  -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}
