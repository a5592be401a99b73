# Release the spine regions after global placement

# The regions only steer global placement. Repair buffers join no group, and
# the legalizer keeps every cell outside a group out of its region, so the
# regions go before the first repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "Releasing region [$group getName] with [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
