# After detailed routing: the nets that the router's last report names get
# their wires taken up and are routed again, with every other wire kept. The
# top's register files have their pins on M4 at their west edges beside
# their own supply pins, and a crowded placement left up to 39 markers there
# (shorts to the supply and end-of-line spacing on M4) that the router's own
# rounds did not clear. A marker that stays after a round usually needs a
# neighbouring pin's wire to move too, so later rounds also take up the
# nets of the pins of the marker's instance that lie within a micron of it.
proc route_repair_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $handle
  return [lsort -unique $names]
}

# markers of the report, each as a box in database units and its instances
proc route_repair_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $report]
  set instances {}
  while {[gets $handle line] >= 0} {
    if {[regexp {srcs:} $line]} {
      set instances {}
      foreach {- name} [regexp -all -inline {inst:(\S+)} $line] {
        lappend instances [string map {\\ ""} $name]
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x0 y0 x1 y1]} {
      lappend markers [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $instances]
    }
  }
  close $handle
  return $markers
}

# signal nets of the pins of each marker's instances within reach of the marker
proc route_repair_neighbours {report reach} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach marker [route_repair_markers $report] {
    lassign $marker x0 y0 x1 y1 instances
    foreach name $instances {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
          continue
        }
        set box [$iterm getBBox]
        if {[$box xMin] <= $x1 + $reach && [$box xMax] >= $x0 - $reach &&
            [$box yMin] <= $y1 + $reach && [$box yMax] >= $y0 - $reach} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc route_repair {report args} {
  set block [ord::get_db_block]
  set rounds 5
  for {set round 1} {$round <= $rounds} {incr round} {
    set names [route_repair_nets $report]
    set nets [dict create]
    foreach name $names {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net eq "NULL" || $net eq ""} {
        utl::error FLW 9101 "route repair: no net $name of the router's report"
      }
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
    if {[dict size $nets] == 0} {
      puts "route repair: no signal net in $report after round [expr {$round - 1}]"
      return
    }
    if {$round > 1} {
      foreach net [route_repair_neighbours $report 1.0] {
        dict set nets [$net getName] $net
      }
    }
    puts "route repair round $round: [dict size $nets] nets routed again: [join [dict keys $nets] { }]"
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route {*}$args
  }
  set left [route_repair_nets $report]
  puts "route repair: nets still in the report after $rounds rounds: [llength $left]"
}

# as the flow's hook after detailed routing, with the router's own arguments
if {[info exists ::all_args]} {
  route_repair $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::all_args
}
