# Clock net names

# Rename each net that shares its name with an instance. Databases from
# before the clock hooks named their nets apart have such pairs, which
# Verilog forbids and which the SPEF reader takes for instance pins.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
utl::info FLW 960 "Renamed $renamed nets that shared a name with an instance"
