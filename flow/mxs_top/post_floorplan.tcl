# Top floorplan hooks

# Swap in scan flip-flops, then steer the spine's modules
source [file dirname [info script]]/../common/scan_swap.tcl
source [file dirname [info script]]/guides.tcl
