# Port slice floorplan plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core box, in um
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Macro sizes from their masters
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set voq_master [[ord::get_db] findMaster fakeram7_64x21]
set voq_width [expr {[$voq_master getWidth] / double($dbu)}]
set voq_height [expr {[$voq_master getHeight] / double($dbu)}]

# Row halo around every macro, from the tap cell settings
set halo $::env(MACRO_ROWS_HALO_X)

# Read strip under the banks. The banks' read data leaves their channels at
# the bottom and runs west to the transmit register, under the first bank.
# Placement leaves it without cells, so it is kept within the 10 um that a
# plain channel may take.
set read_strip 9.72

# Bank row. Two facing pairs, each with one logic channel for its pins, flush
# with the east side of the core. Backs touch within two halos, which leaves a
# plain channel without rows.
set channel 9.0
set back_gap [expr {2 * $halo}]
set bank_y0 [expr {$core_y0 + $read_strip}]
set bank_y1 [expr {$bank_y0 + $bank_height}]
set bank_x1 [expr {$core_x1 - $halo}]
set bank_x0 [expr {$bank_x1 - 4 * $bank_width - 2 * $channel - $back_gap}]

# VOQ column, back to back with the first bank, pins facing the scheduler
set voq_gap [expr {2 * $halo}]
set voq_x [expr {$bank_x0 - $back_gap - $voq_width}]
set voq_y0 $bank_y0

# Egress band along the north edge, from the crossbar pins to the egress pins
set band_height 21.0
set band_y0 [expr {$core_y1 - $band_height}]
