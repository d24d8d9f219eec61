set role $::env(BUS_ROLE)
set corner [dict get {slow SS fast FF} $role]
set mode func
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $role

# kit cells in every flavour, and the memories' typical views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                 SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# both levels' sign-off netlists, flat
set slice_signoff build/signoff/erc_slice
set top_signoff build/signoff/erc_top
read_verilog $slice_signoff/layout/final.v
read_verilog $top_signoff/layout/final.v
link_design erc_top

set ::clock_tree_built 1
source constraints/erc_top_func.sdc
set_propagated_clock [all_clocks]

# parasitics after the loads, each slice under its own instance
foreach k {0 1 2 3} {
  read_spef -path u_slice$k $slice_signoff/parasitics/$corner.spef
}
read_spef $top_signoff/parasitics/$corner.spef

# top cells and slice pins by name, escapes removed
proc plain {name} {
  return [string map {\\ ""} $name]
}

set top_cells {}
foreach cell [get_cells *] {
  lappend top_cells [list [plain [get_full_name $cell]] $cell]
}
foreach cell [get_cells u_bank*/*] {
  lappend top_cells [list [plain [get_full_name $cell]] $cell]
}

proc cells_matching {pattern} {
  global top_cells
  set found {}
  foreach entry $top_cells {
    if {[regexp $pattern [lindex $entry 0]]} {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

proc slice_pins {names} {
  set found {}
  foreach k {0 1 2 3} {
    foreach name $names {
      foreach pin [get_pins -quiet u_slice$k/$name] {
        lappend found $pin
      }
    }
  }
  return $found
}

# Each bus is a list of selections: from its registers, to its registers,
# or through slice pins.
set buses [dict create]
dict set buses descriptor [list \
  [list -from [cells_matching {^u_ingress\.(in_desc_data|in_desc_valid|in_slot)}]] \
  [list -from [cells_matching {^u_broadcast_station\.}]]]
dict set buses copy_links [list \
  [list -through [slice_pins {copy_valid copy_data[*]}]] \
  [list -from [cells_matching {^g_copy\[[01]\]\.g_near\.u_copy_station\.out_data\[([1-9]|[1-6][0-9])\]}]]]
dict set buses copy_credits [list \
  [list -from [cells_matching {^copy_port_credit\[}]] \
  [list -through [slice_pins copy_credit]]]
dict set buses count_reports [list \
  [list -through [slice_pins {count[*]}]]]
dict set buses slot_requests_walk_credits [list \
  [list -through [slice_pins {slot_req walk_credit}]] \
  [list -from [cells_matching {^u_credit_station\.}]]]
dict set buses handle_to_merge [list \
  [list -to [cells_matching {^u_count_merge\.line_(handle|valid)\[0\]}]]]
dict set buses increments_to_copies [list \
  [list -to [cells_matching {^u_count_merge\.g_bank\[[0-3]\]\.copy_}]]]
dict set buses increments_into_banks [list \
  [list -from [cells_matching {^u_count_merge\.g_bank\[[0-3]\]\.copy_}]]]
dict set buses increment_credits [list \
  [list -from [cells_matching {^u_bank[0-3]/(u_flow\.inc_credit|sweep_done)}]]]
dict set buses transmit_done_to_copies [list \
  [list -to [cells_matching {^u_txd_port\.g_link\[[0-3]\]\.out_}]]]
dict set buses transmit_done_into_banks [list \
  [list -from [cells_matching {^u_txd_port\.g_link\[[0-3]\]\.out_}]]]
dict set buses decrement_credits [list \
  [list -from [cells_matching {^u_bank[0-3]/u_flow\.dec_credit}]]]
dict set buses freed_handles [list \
  [list -from [cells_matching {^u_bank[0-3]/u_free_queue\.free_}]] \
  [list -from [cells_matching {^u_free_station\.}]] \
  [list -to [cells_matching {^u_free_port\.}]]]
dict set buses ring [list \
  [list -through [slice_pins {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}]]]

# worst slack of each bus
set check [expr {$role eq "slow" ? "setup" : "hold"}]
set delay [expr {$role eq "slow" ? "max" : "min"}]
set failed 0
file mkdir build/bus_plan
set report [open build/bus_plan/bus_slack.$mode.$corner.txt w]
dict for {bus selections} $buses {
  set worst ""
  set where ""
  set empty 0
  foreach selection $selections {
    lassign $selection option objects
    if {[llength $objects] == 0} {
      set empty 1
      continue
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack $option $objects] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [$path pin]]
      }
    }
  }
  set key "bus_slack.$mode.$check.$bus"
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
close $report
exit [expr {$failed > 0}]
