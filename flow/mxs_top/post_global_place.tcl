# Top global placement hooks

# Release the spine's regions, then stitch its chains by place
source [file dirname [info script]]/release_guides.tcl
source [file dirname [info script]]/scan_chains.tcl
