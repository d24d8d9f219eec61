set block [ord::get_db_block]

# Trunk: one tap buffer for each fence, at the middle of the registers and
# gates it clocks, which then hang on the tap. The tree is built under each
# tap inside its region, and the trunk from the clock pin reaches the taps
# and the slices' clock pins with equal delay to their registers.
set clock_net [[$block findBTerm clk] getNet]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::clock_nets [list [$clock_net getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach group [$block getGroups] {
  set sinks [lmap iterm [$clock_net getITerms] {
    expr {[[$iterm getInst] getGroup] eq $group ? $iterm : [continue]}
  }]
  if {![llength $sinks]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set name clock_tap_[$group getName]
  set tap [odb::dbInst_create $block $tap_master $name]
  $tap setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $tap setPlacementStatus PLACED
  $group addInst $tap
  # the net takes a name apart from its buffer's, as netlist readers keep
  # cell and net names in one space
  set tap_net [odb::dbNet_create $block ${name}_out]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend ::clock_nets ${name}_out
  puts "clock tree: tap $name for [llength $sinks] sinks"
}
global_connect

# Gated clocks get trees of their own, but for the gates of the register
# files' ports, which each drive one clock pin from beside it (below).
set ::gated_nets {}
set file_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set masters {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend masters [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $masters] && [lsort -unique $masters] eq "fakeregfile_128x64"} {
    lappend file_gates $inst
    continue
  }
  lappend ::gated_nets [$gated_net getName]
}
puts "clock tree: [llength $::gated_nets] gated nets get trees, [llength $file_gates] register file gates drive their pins"

# The placer leaves a register file's gates near the logic of their enables,
# away from the file. An ICGx1 there drove the pin's 25 fF with a
# 310 ps slew and 158 ps of delay, and the tree then clocked the gate from
# the bank's tap to make up for it, 80 ps before the bank's registers. Each
# gate is moved beside its file's clock pin, outside the edge that holds the
# pins, and sized for the pin.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gap [expr {2 * [$block getDbUnitsPerMicron]}]
foreach gate $file_gates {
  set pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      set pin $iterm
    }
  }
  lassign [$pin getAvgXY] found x y
  set file_box [[$pin getInst] getBBox]
  $gate swapMaster $gate_master
  if {$x - [$file_box xMin] < [$file_box xMax] - $x} {
    set x [expr {[$file_box xMin] - [[$gate getMaster] getWidth] - $gap}]
  } else {
    set x [expr {[$file_box xMax] + $gap}]
  }
  $gate setLocation $x [expr {int($y)}]
  $gate setPlacementStatus PLACED
}
detailed_placement

# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's average of the lower layers.
set_wire_rc -clock -layer M5

# The stock step builds the tree from the clock pins alone, so the taps and
# gated nets are named to it here, with a bound on skew. The gated trees are
# built first, so the taps' trees are balanced against the delay behind
# each clock gate.
source [file join [file dirname [info script]] regions.tcl]
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args -clk_nets $::gated_nets -max_skew 30
  build_clock_tree {*}$args -clk_nets $::clock_nets -max_skew 30
}
