# Bank channel mouths

# Thin out the cells at the north mouths of the two bank channels. Every
# wire to the pins of a facing pair leaves its channel there, and the first
# routed slice packed cells to 90% in that spot: the detailed router's last
# 130 to 350 violations sat in it (runs/slice_route_1.rst). A partial
# blockage holds global placement to 30% there. The detailed placer takes
# any blockage as a hard one and fails the taps inside it, so the blockages
# go again after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list $inst [[$inst getBBox] xMin]]
  }
}
set banks [lmap entry [lsort -integer -index 1 $banks] { lindex $entry 0 }]
set depth [expr {int(10.0 * $dbu)}]
foreach pair {0 2} {
  set west [[lindex $banks $pair] getBBox]
  set east [[lindex $banks [expr {$pair + 1}]] getBBox]
  set mouth [odb::dbBlockage_create $block [$west xMax] [$west yMax] [$east xMin] [expr {[$west yMax] + $depth}]]
  $mouth setMaxDensity 30
  set box [$mouth getBBox]
  utl::info FLW 912 [format "Channel mouth blockage at %.2f %.2f %.2f %.2f, 30%%" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
