# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps feed the rows in the spine and the port strips
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5

# M6 crosses the spine and the strips; over the slices the slice grid below
# lays its own
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 is shared with signals, so its straps are sparse
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.24 -offset 2.0

# M8 and M9 carry the mesh under the bumps and no signals, so they take
# straps of 1.8 um, near the 2 um limit, at the 1 um spacing of wide metal
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0

# Connect the stack, V6 and V8 at the deck's cut pitch
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices bring their supply on full-height M5 pins. The drop analysis draws
# a slice's whole current at the middle of its pins, so an M6 strap that
# crosses a pin 1.5 to 2.9 um from there leaves that length of 0.12 um M5
# in series with 79 mA (3.65% in run 2). The slice grid therefore puts a band
# of three M6 pairs across the middle, VDD on the pin middle and VSS 0.384 um
# either side, and the regular pairs 4.32 um apart with the band centred in
# one of their gaps. A macro grid with M6 straps takes the place of the top
# grid's M6 over the slice.
set slice_master [[ord::get_db] findMaster mxs_slice]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_box [[$slice_master findMTerm VDD] getBBox]
set pin_middle [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
set band_offset [expr { $pin_middle - 1.152 }]
set regular_offset [expr { fmod($pin_middle - 2.544, 4.32) }]

define_pdn_grid -macro -cells mxs_slice -name slice -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 \
  -offset [format %.3f $regular_offset] -starts_with POWER
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 \
  -offset [format %.3f $band_offset] -starts_with GROUND -number_of_straps 3
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}
