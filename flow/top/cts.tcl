set block [ord::get_db_block]

# Port budgets count from the registers' mean clock arrival, which exists
# only now that the tree is built, so the constraints are read again before
# timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Port registers near the mean arrival
# Port skew is judged against the mean clock arrival at the registers of
# every port. The trunk balances the taps only at their inputs, so a small
# fence whose tap drives its registers directly (the slice resets under the
# north pins) clocks them about 130 ps before the deep trees of the west and
# east margins. Buffers are added ahead of such a tap, one at a time, until
# its port registers arrive within 20 ps of their clock's mean.
proc tree_source {net} {
  set gated 0
  set tap ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated $tap]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match clock_tap_* [$inst getName]]} {
      set tap $inst
    }
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_arrival {inst} {
  set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] ? $arrival : ""}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# registers that take data from a port or send data to one, as port
# budgets count them, leaving out the clocks and the test controls that case
# analysis holds
set clock_ports {clk ring_clk}
set port_cells {}
foreach port [all_inputs] {
  if {[get_name $port] ni [concat $clock_ports scan_en test_mode]} {
    lappend port_cells {*}[get_fanout -from $port -endpoints_only -only_cells]
  }
}
foreach port [all_outputs] {
  lappend port_cells {*}[get_fanin -to $port -startpoints_only -only_cells]
}
set ::port_registers [dict create]
foreach cell $port_cells {
  if {[get_name $cell] eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [tree_source [$clock_term getNet]] root gated tap
  if {$root in $clock_ports} {
    dict set ::port_registers [$inst getName] [list $inst $root $tap]
  }
}

proc port_arrivals {root} {
  set all {}
  set by_tap [dict create]
  dict for {name entry} $::port_registers {
    lassign $entry inst register_root tap
    set arrival [clock_arrival $inst]
    if {$register_root ne $root || $arrival eq ""} {
      continue
    }
    lappend all $arrival
    if {$tap ne ""} {
      dict lappend by_tap [$tap getName] $arrival
    }
  }
  list [mean $all] $by_tap [llength $all]
}

set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach root $clock_ports {
  lassign [port_arrivals $root] port_mean by_tap count
  puts [format "clock tree: %s has %d port registers, mean arrival %.1f ps" $root $count $port_mean]
  dict for {tap_name arrivals} $by_tap {
    set tap [$block findInst $tap_name]
    set early [expr {$port_mean - [mean $arrivals]}]
    if {$early <= 25.0} {
      continue
    }
    set stages 0
    while {$early > 20.0} {
      if {$stages == 12} {
        error "clock tree: $tap_name still [format %.1f $early] ps early after $stages buffers"
      }
      set input [[$tap findITerm A] getNet]
      set name ${tap_name}_delay$stages
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation {*}[$tap getLocation]
      $buffer setPlacementStatus PLACED
      [$tap getGroup] addInst $buffer
      set delayed [odb::dbNet_create $block ${name}_out]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $delayed
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $delayed
      incr stages
      estimate_parasitics -placement
      lassign [port_arrivals $root] port_mean by_tap
      set early [expr {$port_mean - [mean [dict get $by_tap $tap_name]]}]
    }
    puts [format "clock tree: %d buffers ahead of %s, its port registers %.1f ps before the mean" \
      $stages $tap_name $early]
  }
  dict for {tap_name arrivals} $by_tap {
    set late [expr {[mean $arrivals] - $port_mean}]
    if {$late > 25.0} {
      puts [format "clock tree: port registers of %s %.1f ps after the mean" $tap_name $late]
    }
  }
}
global_connect

# the port budgets follow the new mean
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
