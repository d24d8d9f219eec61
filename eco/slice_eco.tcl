source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
read_sdc $::env(SLICE_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(ECO_PLAN)

# Timing is read in the functional mode, as sign-off reads it.
proc report_stage {label} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
}
report_stage before

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
  }
  lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# new cones
set db [ord::get_db]
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections source
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  puts "eco: added $name ($master_name, $source in the new netlist)"
}

# registers onto their new data nets
set dead {}
foreach register $eco_registers {
  lassign $register name pin net_name old_net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_net_name} {
    error "$name/$pin is on [[$iterm getNet] getName], not on $old_net_name"
  }
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  lappend dead [$block findNet $old_net_name]
}

# Gates whose outputs now drive nothing are removed, back through their
# inputs, until a net still has a load.
set removed {}
while {[llength $dead]} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set driver ""
        break
      }
    }
    if {$driver eq ""} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead [$iterm getNet]
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
foreach gate $removed {
  puts "eco: removed [lindex $gate 0] ([lindex $gate 1])"
}
write_db $::env(ECO_RESULTS)/eco_1_netlist.odb

# Each new cell starts at its load: a register, or a new cell placed
# before it. The fill around that spot is taken out to make room.
set fill_masters $::env(FILL_CELLS)
proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::fill_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set margin_x [expr {round(2.0 * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set fill_removed 0
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {round(([join $xs +]) / double([llength $xs]))}]
  set y [expr {round(([join $ys +]) / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach other [$block getInsts] {
    if {![is_fill $other]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $margin_x && [$box xMin] < $x + $margin_x
        && [$box yMax] > $y - $row_height && [$box yMin] < $y + 2 * $row_height} {
      odb::dbInst_destroy $other
      incr fill_removed
    }
  }
}
puts "eco: $fill_removed fill cells taken out around the new cells"

# Only the new cells may move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [$inst getLocation]} {
    incr moved
  }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s placed at %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco: $moved cells of the release moved"
write_db $::env(ECO_RESULTS)/eco_2_place.odb

# wires of every net whose pins changed or moved are routed anew
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco: [llength $added] cells added, [llength $removed] removed, $moved moved, [llength $rerouted] nets routed anew: [lsort $rerouted]"
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORT).drc.rpt -verbose 1
if {[file exists $::env(ECO_REPORT).drc.rpt] && [file size $::env(ECO_REPORT).drc.rpt] > 0} {
  error "the router left violations, listed in $::env(ECO_REPORT).drc.rpt"
}
write_db $::env(ECO_RESULTS)/eco_3_route.odb

# fill
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
