# Slice global placement hooks

# Remove the channel mouth blockages, then stitch the chains by place
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
source [file dirname [info script]]/scan_chains.tcl
