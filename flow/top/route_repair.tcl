# After detailed routing: the nets that the router's last report names get
# their wires taken up and are routed again, with every other wire kept, for
# at most three rounds. The top's register files have their pins on M4 at
# their west edges beside their own supply pins, and a crowded placement left
# up to 39 markers there (shorts to the supply and end-of-line spacing on
# M4) that the router's own rounds did not clear.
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

proc route_repair {report args} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set names [route_repair_nets $report]
    set nets {}
    foreach name $names {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net eq "NULL" || $net eq ""} {
        utl::error FLW 9101 "route repair: no net $name of the router's report"
      }
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      puts "route repair: no signal net in $report after round [expr {$round - 1}]"
      return
    }
    puts "route repair round $round: [llength $nets] nets routed again: [join [lmap n $nets {$n getName}] { }]"
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route {*}$args
  }
  set left [route_repair_nets $report]
  puts "route repair: nets still in the report after three rounds: [llength $left]"
}

# as the flow's hook after detailed routing, with the router's own arguments
if {[info exists ::all_args]} {
  route_repair $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::all_args
}
