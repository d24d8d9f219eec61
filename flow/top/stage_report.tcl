# libraries of both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(STAGE_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing at the slow corner
set report $::env(STAGE_REPORT)
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $report.setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $report.hold.txt

# cells, and the fill of each fenced region
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
  }
}
puts "cells $cells placed, besides $taps taps"

foreach region [$block getRegions] {
  set region_area 0.0
  set macro_area 0.0
  foreach box [$region getBoundaries] {
    set region_area [expr {$region_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set bbox [$inst getBBox]
      set dx [expr {min([$bbox xMax], [$box xMax]) - max([$bbox xMin], [$box xMin])}]
      set dy [expr {min([$bbox yMax], [$box yMax]) - max([$bbox yMin], [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set macro_area [expr {$macro_area + $dx * $dy / $dbu / $dbu}]
      }
    }
  }
  set cell_area 0.0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      incr members
    }
  }
  set free_area [expr {$region_area - $macro_area}]
  puts [format "region %-20s %6d cells %8.1f um2 in %8.1f um2 free, utilization %.1f%%" \
    [$region getName] $members $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]
}

write_def $::env(STAGE_DEF)
