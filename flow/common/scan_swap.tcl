# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each plain flip-flop by the scan flip-flop of the same drive and
# threshold voltage, under the same name. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      utl::error FLW 921 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 922 "Swapped $swapped flip-flops for scan flip-flops"

# Report the starting utilization, taps still to come
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 923 [format "Starting utilization %.1f%% (%.0f of %.0f um2)" \
  [expr {100 * $used / $core_area}] $used $core_area]
