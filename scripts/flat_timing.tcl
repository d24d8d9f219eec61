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

# libraries and netlists of both levels
if {[info commands read_lef] ne ""} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design erc_top

# constraints of the mode, with the tree built
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# parasitics after the loads, each slice under its own instance
foreach k {0 1 2 3} {
  read_spef -path u_slice$k $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# port registers of the edges
proc input_registers {ports} {
  return [get_cells -quiet -of_objects [get_fanout -from $ports -endpoints_only -flat]]
}
proc output_registers {ports} {
  return [get_cells -quiet -of_objects [get_fanin -to $ports -startpoints_only -flat]]
}
set descriptor_ports [get_ports {desc_valid desc_data[*]}]
set free_ports [get_ports {free*}]
set copy_ports [get_ports {copy*_valid copy*_data[*]}]
set credit_ports [get_ports {copy*_credit}]
set txd_ports [get_ports {txd*_valid txd*_handle[*]}]
set ready_ports [get_ports {txd*_ready}]

# bus groups, each a list of path selections
set groups [dict create]
dict set groups descriptor [list \
  [list -from $descriptor_ports] \
  [list -from [input_registers $descriptor_ports]] \
  [list -through [get_pins {u_slice*/in_desc_* u_slice*/in_slot*}]]]
dict set groups copy_links [list \
  [list -through [get_pins {u_slice*/copy_valid u_slice*/copy_data*}]] \
  [list -to [output_registers $copy_ports]] \
  [list -to $copy_ports]]
dict set groups count_reports [list \
  [list -through [get_pins {u_slice*/count* u_slice*/slot_req}]]]
dict set groups credits [list \
  [list -from $credit_ports] \
  [list -from [input_registers $credit_ports]] \
  [list -through [get_pins {u_slice*/copy_credit u_slice*/walk_credit}]]]
dict set groups free_path [list \
  [list -to [output_registers $free_ports]] \
  [list -to $free_ports]]
dict set groups transmit_done [list \
  [list -from $txd_ports] \
  [list -from [input_registers $txd_ports]] \
  [list -to $ready_ports]]
dict set groups all_paths [list [list]]

# worst slack of each group
set check [expr {$role eq "slow" ? "setup" : "hold"}]
set delay [expr {$role eq "slow" ? "max" : "min"}]
set failed 0
set report [open $::env(FLAT_REPORT) w]
dict for {group selections} $groups {
  set worst ""
  set where ""
  set empty 0
  foreach selection $selections {
    set found 1
    foreach {option objects} $selection {
      if {[llength $objects] == 0} {
        set found 0
      }
    }
    if {!$found} {
      set empty 1
      continue
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$selection] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [$path pin]]
      }
    }
  }
  set key "flat_timing.$mode.$check.$group"
  if {$empty || $worst eq ""} {
    set line [format "FAIL %s: no path found at %s" $key $corner]
    incr failed
  } elseif {$worst < 0} {
    set line [format "FAIL %s: %.1f ps at %s, ending at %s" $key $worst $corner $where]
    incr failed
  } else {
    set line [format "PASS %s: %.1f ps at %s, ending at %s" $key $worst $corner $where]
  }
  puts $line
  puts $report $line
}
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).paths

# Nets across a slice's edge read as partly annotated, since each level's
# parasitics end at the slice's pin; the list shows any net left bare.
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).parasitics
close $report
exit [expr {$failed > 0}]
