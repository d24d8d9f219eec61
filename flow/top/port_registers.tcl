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

# the instance that drives a net, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# mean clock arrival at the loads of a net
proc net_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      lappend arrivals {*}[pin_arrival $pin]
    }
  }
  expr {[llength $arrivals] ? [mean $arrivals] : ""}
}

# A port register more than threshold ps after its clock's mean arrival
# takes its clock from the lowest net above its leaf whose loads arrive
# within threshold of the mean. The walk passes buffers alone and ends at
# the fence's tap, so the register keeps its clock gate, its polarity and
# its fence's tree. A register that no such net serves is an error.
proc advance_late_registers {root threshold label} {
  set clock_mean [mean_clock_arrival $root slow]
  set moved 0
  dict for {name entry} $::port_registers {
    lassign $entry inst register_root
    if {$register_root ne $root} {
      continue
    }
    set arrival [clock_arrival $inst]
    if {$arrival eq "" || $arrival - $clock_mean <= $threshold} {
      continue
    }
    set clock_term [$inst findITerm CLK]
    set net [$clock_term getNet]
    set net_late [expr {$arrival - $clock_mean}]
    while {$net_late > $threshold} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
          [string match clock_tap_* [$driver getName]]} {
        error [format "%s: %s stands %.1f ps after the mean of %s, and no net above it in its tree comes within %.0f ps" \
          $label $name [expr {$arrival - $clock_mean}] $root $threshold]
      }
      set net [[$driver findITerm A] getNet]
      set net_arrival [net_arrival $net]
      if {$net_arrival eq ""} {
        error "$label: no clock arrival read at the loads of [$net getName], above $name"
      }
      set net_late [expr {$net_arrival - $clock_mean}]
    }
    if {$net_late < -$threshold} {
      error [format "%s: %s stands %.1f ps after the mean of %s, and %s above it %.1f ps before" \
        $label $name [expr {$arrival - $clock_mean}] $root [$net getName] [expr {-$net_late}]]
    }
    $clock_term disconnect
    $clock_term connect $net
    puts [format "%s: %s moved from %.1f ps after the mean of %s to %s, whose loads stand at %+.1f ps" \
      $label $name [expr {$arrival - $clock_mean}] $root [$net getName] $net_late]
    incr moved
  }
  return $moved
}

# earliest and latest port register of a clock, from its mean arrival
proc port_register_spread {root} {
  set clock_mean [mean_clock_arrival $root slow]
  set offsets {}
  dict for {name entry} $::port_registers {
    lassign $entry inst register_root
    set arrival [clock_arrival $inst]
    if {$register_root eq $root && $arrival ne ""} {
      lappend offsets [expr {$arrival - $clock_mean}]
    }
  }
  if {![llength $offsets]} {
    error "no clock arrival read at the port registers of $root"
  }
  list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}
