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
    if {$tap eq "" && [string match clock_tap_* [$inst getName]]} {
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

# Sign-off takes a clock pin's arrival midway between its early and late
# arrival at each corner, and so does the mean below. The late arrival alone
# read every port register about 25 ps later than sign-off at the slow
# corner, so the west tap stood 38 ps early where the round read 14 ps.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_arrival {inst} {
  set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  pin_arrival $pin
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# registers that take data from a port or send data to one, as port
# budgets count them, leaving out the clocks and the test controls that case
# analysis holds
proc find_port_registers {clock_ports} {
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
}

# Sign-off holds each port register near the mean clock arrival at every
# register of its clock, and the port budgets count from that mean too, so
# the port registers' arrivals are returned with it, at the slow corner.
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
  list [mean_clock_arrival $root slow] $by_tap [llength $all]
}

