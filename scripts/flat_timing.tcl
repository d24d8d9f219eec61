set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set role $::env(FLAT_ROLE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $role
foreach {name value} $::env(FLAT_VARS) {
  set ::env($name) $value
  set ::$name $value
}

set check [expr {$role eq "slow" ? "setup" : "hold"}]
set delay [expr {$role eq "slow" ? "max" : "min"}]
set failed 0
set report [open $::env(FLAT_REPORT) w]
set table [open $::env(FLAT_REPORT).tsv w]
puts $table [join [list run $mode $check $corner] \t]

proc verdict {ok key text} {
  global failed report
  set line "[expr {$ok ? "PASS" : "FAIL"}] $key: $text"
  if {!$ok} {
    incr failed
  }
  puts $line
  puts $report $line
}

# A missing input ends the run with a failure, never with an empty report.
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_SLICE_SDC) \
  $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_BUS_NETS)]
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $::env(FLAT_SDC)] == 0 || [llength $::env(FLAT_SLICE_SDC)] == 0} {
  lappend missing "(constraints of mode $mode)"
}
if {[llength $missing] > 0} {
  verdict 0 flat_timing.$mode.$check "no result at $corner, missing [join $missing {, }]"
  close $report
  close $table
  exit 1
}

# libraries and netlists of both levels
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design erc_top

# The top's constraints of the mode as its own sign-off resolved them at
# this corner, so that its port budgets count from the same reference pins.
# Sourced here, the helper would pick them among both levels' registers,
# before the parasitics, and one new slice moved that pin by 64 ps.
set_cmd_units -time ns
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves the registers behind it without a clock in the
# shift mode. The test controls are therefore held at the pins that their
# buffer trees reach, and a clock gate's test enable held at 1 is left
# unknown, so that the gate passes the clock.
proc tree_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inside [get_nets -quiet [get_full_name $pin]]
      if {$inside ne "" && $inside ne $net} {
        set loads [concat $loads [tree_loads $inside]]
      }
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set ::held_tree [get_full_name $pin] 1
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set loads [concat $loads [tree_loads [get_nets -of_objects $out]]]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}
set held {}
set held_tree [dict create]
foreach port [get_ports -quiet {scan_en test_mode}] {
  foreach pin [tree_loads [get_nets [get_name $port]]] {
    lappend held [list $pin [sta::pin_sim_logic_value $pin]]
  }
  unset_case_analysis $port
}
set released 0
foreach entry $held {
  lassign $entry pin value
  if {$value eq "1" && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    # The mode holds it at 1 throughout, as the case analysis would, so no
    # path ends there.
    set_false_path -to $pin
    incr released
  } elseif {$value in {0 1}} {
    set_case_analysis $value $pin
  }
}
puts "test controls held at [expr {[llength $held] - $released}] pins, $released clock gate test enables left free"

# Parasitics after the loads, each slice under its own instance. Each
# level's extraction ends at the slice's pins, and a net across the edge read
# as two would time the top's wire up to the slice's first cell, and the
# slice's wire from its port, as if they were none. The nets across the edge
# are therefore joined first: the top's copy carries both sides, and each
# slice's copy lacks the port nets that were joined.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set joined_dir $::env(FLAT_REPORT).spef
file mkdir $joined_dir
if {[catch {exec python3 [file join [file dirname [info script]] stitch_spef.py] \
    --top $::env(FLAT_TOP_SPEF) --slice $::env(FLAT_SLICE_SPEF) --instances {*}$slices \
    --out $joined_dir/top.spef --slice-out $joined_dir/{instance}.spef} joined]} {
  verdict 0 flat_timing.$mode.$check "no result at $corner, the parasitics across the slices' edges were not joined: $joined"
  close $report
  close $table
  exit 1
}
puts $joined
foreach slice $slices {
  read_spef -path $slice $joined_dir/$slice.spef
}
read_spef $joined_dir/top.spef

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc worst_path {selection} {
  global delay
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$selection] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [plain [get_full_name [$path pin]]]]
    }
  }
  return $worst
}

# whole design
set worst [worst_path {}]
if {$worst eq ""} {
  verdict 0 flat_timing.$mode.$check.all_paths "no path found at $corner"
} else {
  lassign $worst slack endpoint
  verdict [expr {$slack >= 0}] flat_timing.$mode.$check.all_paths [format "%.1f ps at %s, ending at %s" $slack $corner $endpoint]
  puts $table [join [list all_paths all_paths $slack $endpoint] \t]
}
# Paths that end inside the slices, to compare with the slice's own sign-off:
# hold inside a block reads a few ps worse flat than alone.
set inside {}
foreach pin [all_registers -data_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $slices} {
    lappend inside $pin
  }
}
set worst [worst_path [list -to $inside]]
if {$worst eq ""} {
  verdict 0 flat_timing.$mode.$check.inside_slices "no path into the slices' registers at $corner"
} else {
  lassign $worst slack endpoint
  verdict [expr {$slack >= 0}] flat_timing.$mode.$check.inside_slices [format "%.1f ps at %s, ending at %s" $slack $corner $endpoint]
  puts $table [join [list inside_slices inside_slices $slack $endpoint] \t]
}
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).paths

# Buses of the bus plan, each the nets that the route script traced on the
# routed top; a path counts for a bus when it passes one of its nets.
set bus_file [open $::env(FLAT_BUS_NETS)]
set bus_nets [dict create]
while {[gets $bus_file line] >= 0} {
  lassign [split $line \t] bus net
  dict lappend bus_nets $bus $net
}
close $bus_file
if {[dict size $bus_nets] == 0} {
  verdict 0 flat_timing.$mode.$check.buses "no bus in $::env(FLAT_BUS_NETS)"
}
dict for {bus names} $bus_nets {
  set key flat_timing.$mode.$check.bus.$bus
  set nets [get_nets -quiet $names]
  if {[llength $nets] != [llength $names]} {
    verdict 0 $key "[expr {[llength $names] - [llength $nets]}] of [llength $names] nets not in the netlist"
    continue
  }
  set worst [worst_path [list -through $nets]]
  if {$worst eq ""} {
    # a bus without a path passes only where the mode holds every net constant
    set held 0
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"
            && [sta::pin_sim_logic_value $pin] in {0 1}} {
          incr held
          break
        }
      }
    }
    if {$held == [llength $nets]} {
      verdict 1 $key "no path at $corner, all [llength $nets] nets constant in this mode"
      puts $table [join [list bus $bus constant ""] \t]
    } else {
      verdict 0 $key "no path found at $corner, [expr {[llength $nets] - $held}] of [llength $nets] nets not constant"
    }
    continue
  }
  lassign $worst slack endpoint
  verdict [expr {$slack >= 0}] $key [format "%.1f ps at %s, ending at %s" $slack $corner $endpoint]
  puts $table [join [list bus $bus $slack $endpoint] \t]
}

# Slice port budgets, as the slice's constraints of the mode state them. The
# constraints are read in a bare interpreter, where every command other than
# the delays and the object queries is a no-op, so the budgets come from the
# file as written.
set reader [interp create]
$reader eval {
  set budgets {}
  set uncertainty [dict create setup 0 hold 0]
  rename source read_file
  proc source {args} {
    return ""
  }
  proc unknown {args} {
    return ""
  }
  proc set_clock_uncertainty {args} {
    global uncertainty
    dict set uncertainty [string range [lindex $args 0] 1 end] [lindex $args 1]
  }
  proc get_ports {args} {
    return [lindex $args end]
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
  proc record {direction args} {
    global budgets
    set clock ""
    set bound ""
    set value ""
    set ports [lindex $args end]
    set args [lrange $args 0 end-1]
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -clock { set clock [lindex $args [incr i]] }
        -max - -min { set bound [string range $word 1 end] }
        default { set value $word }
      }
    }
    lappend budgets [list $direction $clock $bound $value $ports]
  }
  proc set_input_delay {args} {
    record input {*}$args
  }
  proc set_output_delay {args} {
    record output {*}$args
  }
}
foreach sdc $::env(FLAT_SLICE_SDC) {
  $reader eval [list read_file $sdc]
}
set budgets [$reader eval {set budgets}]
set uncertainty [dict get [$reader eval {set uncertainty}] $check]
interp delete $reader

# mean clock arrival at each slice's registers, as the budgets count from it
set arrivals [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set slice [lindex [split $name /] 0]
    if {$slice in $slices} {
      set rise [get_property $pin arrival_${delay}_rise]
      dict lappend arrivals $slice,$clock_name $rise
    }
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A port without a timed path is accepted only where it is constant in the
# mode, on the test controls' trees that the mode holds, or where the top
# leaves an output unread.
proc untimed_reason {pin port} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "0" || $value eq "1"} {
    return constant
  }
  if {[dict exists $::held_tree [get_full_name $pin]]} {
    return "held by the mode"
  }
  if {[get_property $pin direction] eq "output"} {
    set outside [get_nets -quiet -of_objects $port]
    set loads [get_ports -quiet -of_objects $outside]
    foreach load [get_pins -quiet -of_objects $outside] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    if {$outside ne "" && [llength $loads] == 0} {
      return "unread at the top"
    }
  }
  return unknown
}

# Every budget is compared with its time outside the slice in the flat
# layout: for an input the arrival at the pin after the mean clock, for an
# output the period less the required time at the pin, both taken at the
# port buffer next to the pin.
foreach budget $budgets {
  lassign $budget direction clock bound value patterns
  if {$bound ne $delay} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  foreach pattern $patterns {
    set worst ""
    set where ""
    set pins 0
    set untimed [dict create]
    foreach slice $slices {
      if {![dict exists $arrivals $slice,$clock]} {
        continue
      }
      set mean_arrival [mean [dict get $arrivals $slice,$clock]]
      foreach port [get_pins -quiet $slice/$pattern] {
        set port_name [plain [get_full_name $port]]
        set inside [get_nets -quiet $slice/[lindex [split $port_name /] end]]
        if {$inside eq ""} {
          continue
        }
        foreach pin [get_pins -quiet -of_objects $inside] {
          if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne ($direction eq "input" ? "input" : "output")} {
            continue
          }
          set slack [get_property $pin slack_$delay]
          if {![string is double -strict $slack] || abs($slack) > 1e20} {
            dict set untimed $port_name [untimed_reason $pin $port]
            continue
          }
          set rise [get_property $pin arrival_${delay}_rise]
          set fall [get_property $pin arrival_${delay}_fall]
          if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e20 || abs($fall) > 1e20} {
            dict set untimed $port_name [untimed_reason $pin $port]
            continue
          }
          set arrival [expr "${delay}($rise, $fall)"]
          if {$direction eq "input"} {
            set outside [expr {$arrival - $mean_arrival}]
          } elseif {$delay eq "max"} {
            set outside [expr {$period + $mean_arrival - $uncertainty - ($arrival + $slack)}]
          } else {
            set outside [expr {$mean_arrival + $uncertainty - ($arrival - $slack)}]
          }
          set margin [expr {$delay eq "max" ? $value - $outside : $outside - $value}]
          incr pins
          if {$worst eq "" || $margin < [lindex $worst 0]} {
            set worst [list $margin $outside $arrival]
            set where $port_name
          }
        }
      }
    }
    set key flat_timing.$mode.$check.budget.$pattern
    if {$worst eq ""} {
      set reasons [lsort -unique [dict values $untimed]]
      set reason [lindex $reasons 0]
      if {$pins == 0 && [llength $reasons] == 1 && $reason ne "unknown"} {
        verdict 1 $key "$direction not timed at $corner, $reason on all [dict size $untimed] pins"
        puts $table [join [list budget $pattern $direction $clock $bound $value $reason "" "" [dict size $untimed]] \t]
      } else {
        verdict 0 $key "no timed pin of $pattern in the four slices at $corner"
      }
      continue
    }
    lassign $worst margin outside arrival
    verdict [expr {$margin >= 0}] $key [format "%s %s budget %s ps, %.1f ps outside at %s, margin %.1f ps (%d pins)" \
      $direction $bound $value $outside $where $margin $pins]
    puts $table [join [list budget $pattern $direction $clock $bound $value $outside $margin $where $pins] \t]
  }
}

# With the nets across the slices' edges joined, no driver is partly
# annotated. A driver with no parasitics at all fails unless it is a tie
# cell or drives nothing.
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).parasitics
set bare 0
set partial ""
set listing [open $::env(FLAT_REPORT).parasitics]
set section ""
while {[gets $listing line] >= 0} {
  if {[regexp {^Found (\d+) (\w+)} $line -> count section]} {
    if {$section eq "partially"} {
      set partial $count
    }
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {\\/ /} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    incr bare
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {![string match TIE* $cell] && [llength $loads] > 0} {
    incr bare
  }
}
close $listing
verdict [expr {$bare == 0}] flat_timing.$mode.$check.parasitics "$bare loaded drivers without parasitics at $corner"
if {$partial eq ""} {
  verdict 0 flat_timing.$mode.$check.joined "no count of partly annotated drivers in the annotation report at $corner"
} else {
  verdict [expr {$partial == 0}] flat_timing.$mode.$check.joined "$partial partly annotated drivers at $corner"
}

close $report
close $table
exit [expr {$failed > 0}]
