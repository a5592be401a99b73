# Netlist dump of a database

source [file dirname [info script]]/patch.tcl

read_db $::env(ECO_DUMP_DB)
eco_dump_netlist [ord::get_db_block] $::env(ECO_DUMP_OUT)
puts "dump: [llength [[ord::get_db_block] getInsts]] cells of $::env(ECO_DUMP_DB) in $::env(ECO_DUMP_OUT)"
