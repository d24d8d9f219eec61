# libraries of both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_FLOW_SDC)
# the hold margin at the slices' pins that their input budgets ask for
read_sdc [file join [file dirname [info script]] eco_hold.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# the finished layout's own extraction, at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Setup is read in the functional mode alone, since the flow's free test
# controls open paths that no mode has. Hold is read with both modes open.
proc report_eco {label} {
  puts "eco $label"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_worst_slack -max
  report_tns
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}
report_eco before

# A cell's footprint, which the Vt twins share: a cell that only changed
# its Vt keeps its place and its wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "" name
  return $name
}

# pins of every net as they stand, to find the nets that the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [footprint $inst] [$inst getOrient] [$inst getLocation]"
  }
  lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [footprint $inst]
}
global_route -start_incremental

# Design repair takes only the nets whose slew or load comes within the
# margin of its limit. Let loose on the whole routed top, it buffered 611
# nets, 386 of them into or over the slices, and the new cells then cost
# 800 ps of setup. It runs again after the Vt recovery, whose slower twins
# raise the slews they drive: one net left at 304 ps by the first pass read
# 324.6 ps at sign-off, over the limit of 320 ps.
proc repair_near_limits {stage} {
  set margins [dict create slew $::env(ECO_SLEW_MARGIN) capacitance $::env(CAP_MARGIN)]
  set report $::env(ECO_REPORT).$stage.limits.txt
  report_check_types -max_slew -max_capacitance -max_count 5000 > $report
  set limits [open $report]
  set kind ""
  set rows [dict create slew 0 capacitance 0]
  set nets {}
  while {[gets $limits line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit value]} {
      dict incr rows $kind
      if {$value > $limit * (1 - [dict get $margins $kind] / 100.0)} {
        set pin_net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$pin_net eq ""} {
          set pin_net [get_nets -quiet -of_objects [get_ports -quiet $pin]]
        }
        if {$pin_net eq ""} {
          error "no net found for $pin, which is within the margin of its $kind limit"
        }
        lappend nets {*}$pin_net
      }
    }
  }
  close $limits
  dict for {kind count} $rows {
    if {$count == 0} {
      error "no pin read from the $kind limits in $report"
    }
  }
  set nets [lsort -unique [lmap net $nets { get_full_name $net }]]
  puts "eco: [llength $nets] nets within the margins of their slew or load limits ($stage)"
  set_dont_touch [get_nets *]
  if {[llength $nets]} {
    unset_dont_touch [get_nets $nets]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
  unset_dont_touch [get_nets *]
}

repair_near_limits first

# Every switching input meets a buffer first. The flow's repairs left
# copy0_credit to copy2_credit and scan_in[16] wired straight into logic.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_PORT_BUFFER) -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "eco: $port_buffers input ports given a buffer"

# Port registers near the mean, on the routed tree
# The tree's step pads early taps by the placement's estimate of the clock
# wires. With the routed wires extracted, a tap whose earliest port
# register stands more than 20 ps before the mean clock arrival at the
# clock's registers at the slow corner gets a buffer after it, one at a
# time, ahead of the hold repair. Sign-off allows 45 ps at 0.909 ns. Read
# midway between early and late arrival, as sign-off reads them, this
# round's extraction put the latest bank port register within 0.1 ps of
# sign-off's figure.
# The ring clock's port registers may stand 500 ps apart and are left.
source [file join [file dirname [info script]] port_registers.tcl]
find_port_registers $clock_ports
set skew_master BUFx12f_ASAP7_75t_L
foreach root {clk} {
  lassign [port_arrivals $root] port_mean by_tap count
  puts [format "eco: %s has %d port registers, registers' mean arrival %.1f ps" $root $count $port_mean]
  dict for {tap_name arrivals} $by_tap {
    set early [expr {$port_mean - [tcl::mathfunc::min {*}$arrivals]}]
    set stages 0
    while {$early > 20.0} {
      if {$stages == 6} {
        error "eco: the port registers of $tap_name still stand [format %.1f $early] ps early after $stages buffers"
      }
      set tap [$block findInst $tap_name]
      set tap_net [[$tap findITerm Y] getNet]
      insert_buffer -net [get_nets [$tap_net getName]] -buffer_cell $skew_master \
        -buffer_name port_skew_${tap_name} -net_name port_skew_${tap_name}
      incr stages
      lassign [port_arrivals $root] port_mean by_tap
      set early [expr {$port_mean - [tcl::mathfunc::min {*}[dict get $by_tap $tap_name]]}]
    }
    if {$stages} {
      puts [format "eco: %d buffers after %s, its earliest port register %.1f ps before the mean" \
        $stages $tap_name $early]
    }
  }

  # A port register more than 20 ps late moves up its own tree, as in the
  # tree's step. The net that it joins keeps its extracted wires until the
  # round routes the new pin, so the choice rests on the arrival at that
  # net's other loads.
  advance_late_registers $root 20.0 eco
  puts [format "eco: %s port registers from %+.1f to %+.1f ps of the mean" $root {*}[port_register_spread $root]]
}

# Copy links. The slices' minimum output budgets let the top's path from a
# slice pin reach its register as much as 30 ps ahead of the hold check
# against the slice's mean clock, but the view holds the slice's own
# clock-to-output in front of it, about 75 ps from that mean for the copy
# link at the fast corner. The registers that take a copy link get 45 ps
# more hold uncertainty, so that the repair keeps those paths 13 ps inside
# the budget; the other outputs keep 29 ps or more without it.
# clock pins of the registers that a list of nets reaches through
# combinational cells, up to eight cells deep
proc capture_clock_pins {nets} {
  set names [dict create]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict set names [$inst getName] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  set pins {}
  foreach name [dict keys $names] {
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {[llength $clock_pin]} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

set copy_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "erc_slice"} {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [regexp {^copy_(data|valid)} $pin_name]} {
        lappend copy_nets [$iterm getNet]
      }
    }
  }
}
set copy_capture_pins [capture_clock_pins $copy_nets]
set_clock_uncertainty -hold 53 $copy_capture_pins
puts "eco: [llength $copy_capture_pins] registers that take a copy link hold 45 ps more"

# Input ports. The taps padded above delay their port registers, and the
# repair, which reads the slow and fast corners, left desc_data[29] 0.03 ps
# short of hold at TT after the west tap's buffer. The registers that take
# a data or handshake input get 10 ps more hold uncertainty.
set input_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" &&
      [$bterm getName] ni {clk ring_clk rst_n ring_rst_n scan_en test_mode}} {
    lappend input_nets [$bterm getNet]
  }
}
set input_capture_pins [capture_clock_pins $input_nets]
set_clock_uncertainty -hold 18 $input_capture_pins
puts "eco: [llength $input_capture_pins] registers that take an input port hold 10 ps more"

# hold, with the flow's margins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Setup is repaired in the functional mode alone: with the test controls
# free, the worst path would start at test_mode, which no mode has.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# SLVT cells back to LVT where setup allows, for the SLVT share of the
# specification; the twins share footprints, so nothing moves
source [file join [file dirname [info script]] vt_recover.tcl]
recover_vt $::env(ECO_VT_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_near_limits recovered

report_eco repaired

# Only new and resized cells may move: every other cell is locked through
# the legalization and set back to placed after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A new cell joins the fence that it stands in, and stays free elsewhere.
# Given the fence of its neighbours, as the flow does, the buffers of a wire
# along the band under the slices went to the fence at its far end, 180 um
# from where repair put them.
set moving [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set moving [$inst getName] [list $x $y]
  if {[dict exists $masters [$inst getName]]} {
    continue
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      break
    }
  }
}
detailed_placement

# how far the legalizer took the new and resized cells
set dbu [$block getDbUnitsPerMicron]
set farthest 0.0
set far 0
dict for {name location} $moving {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 10.0} {
    incr far
  }
}
puts [format "eco: %d cells legalized, %d moved over 10 um, farthest %.1f um" [dict size $moving] $far $farthest]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved are routed anew
set rerouted 0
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
  incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $locked] locked, $rerouted nets routed anew"
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORT).drc.rpt -verbose 1

# A net that the router leaves in violation is routed again from its guides,
# once or twice, with every other wire in place: a new hold buffer's net ran
# along the pin edge of a register file into the ends of its M4 supply bars.
for {set round 1} {$round <= 2 && [file size $::env(ECO_REPORT).drc.rpt] > 0} {incr round} {
  set report [open $::env(ECO_REPORT).drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]]
  close $report
  set again 0
  foreach item $names {
    set net [$block findNet [string range $item 4 end]]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr again
  }
  puts "eco: round $round routes $again nets with violations anew"
  if {$again == 0} {
    break
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_REPORT).drc.rpt -verbose 1
}
if {[file size $::env(ECO_REPORT).drc.rpt] > 0} {
  error "the router left violations, listed in $::env(ECO_REPORT).drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
