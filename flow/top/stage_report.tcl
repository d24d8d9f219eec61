# libraries of both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(STAGE_ODB)
set ::clock_tree_built $::env(STAGE_TREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE_TREE)} {
  set_wire_rc -clock -layer M5
}
# extracted parasitics once the design is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# timing at the slow corner
set report $::env(STAGE_REPORT)
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $report.setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $report.hold.txt
report_worst_slack -min
if {$::env(STAGE_TREE)} {
  report_clock_skew -setup -corner slow > $report.skew.txt
  report_clock_latency -corner slow >> $report.skew.txt

  # clock arrival at the registers of each fence
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set group [$inst getGroup]
    set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/CLK"]
    if {$group eq "NULL" || $pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict lappend arrivals [$group getName] $arrival
    }
  }
  dict for {name values} $arrivals {
    set values [lsort -real $values]
    puts [format "clock %-20s %5d registers, arrival %6.1f to %6.1f ps" $name [llength $values] \
      [lindex $values 0] [lindex $values end]]
  }
}

# worst slack between each pair of units, ports counted as the top
proc unit_of {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    regsub {\[[0-9]+\]$} $unit {} unit
    if {[string match u_* $unit] || [string match g_* $unit]} {
      return $unit
    }
  }
  return top
}
set worst [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  set pair "[unit_of [get_property $path startpoint]] to [unit_of [get_property $path endpoint]]"
  if {![dict exists $worst $pair]} {
    dict set worst $pair [list $slack 0]
  }
  lassign [dict get $worst $pair] least count
  dict set worst $pair [list [expr {min($least, $slack)}] [incr count]]
}
set pairs [lsort -real -index 1 [lmap pair [dict keys $worst] { list $pair [lindex [dict get $worst $pair] 0] }]]
foreach entry $pairs {
  lassign $entry pair slack
  puts [format "failing %-40s worst %8.1f ps, %d endpoints" $pair $slack [lindex [dict get $worst $pair] 1]]
}

# cells, and the fill of each fenced region
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
  } else {
    incr cells
  }
}
puts "cells $cells placed, besides $physical taps, fillers and decaps"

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
