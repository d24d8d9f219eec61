set block [ord::get_db_block]

# Port budgets count from the registers' mean clock arrival, which exists
# only now that the tree is built, so the constraints are read again before
# timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Port registers near the mean arrival
# Port skew is judged against the mean clock arrival at every register of
# the clock. The trunk balances the taps only at their inputs, so a small
# fence whose tap drives its registers directly (the slice resets under the
# north pins) clocks them about 130 ps before the deep trees of the west and
# east margins. Buffers are added ahead of such a tap, one at a time, until
# its port registers arrive within 20 ps of their clock's mean. With the
# mean of the port registers alone as the reference, the banks' deeper trees
# left the east port registers 55 ps before the mean at sign-off's slow
# corner, where 45 ps are allowed.
source [file join [file dirname [info script]] port_registers.tcl]
set clock_ports {clk ring_clk}
find_port_registers $clock_ports

set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach root $clock_ports {
  lassign [port_arrivals $root] port_mean by_tap count
  puts [format "clock tree: %s has %d port registers, registers' mean arrival %.1f ps" $root $count $port_mean]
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
}

# Late port registers
# A fence whose tree runs deeper than the others leaves its registers after
# the mean, and no buffer ahead of its tap can bring them earlier. The
# second bank's tap hung on a weak trunk leaf and under it six levels of
# buffers, so the two scan chain ends that fell in it stood 47 ps after the
# mean at sign-off's slow corner. A port register of the core clock more
# than 20 ps late takes its clock from a net higher in its own tree. The
# ring clock's port registers may stand 500 ps apart and are left.
while {[advance_late_registers clk 20.0 "clock tree"]} {
  estimate_parasitics -placement
}
puts [format "clock tree: clk port registers from %+.1f to %+.1f ps of the mean" {*}[port_register_spread clk]]
global_connect

# the port budgets follow the new mean
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
