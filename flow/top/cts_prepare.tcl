set block [ord::get_db_block]

# The tree builder would put the register files on the slices' macro tree,
# which clocks them well before the banks' flops and costs hold buffers at
# every input. Their clock pins leave the clock net here and join the
# register tree of their bank once it is built.
set ::register_file_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach term {rclk wclk} {
    set iterm [$inst findITerm $term]
    if {[$iterm getNet] ne "NULL"} {
      lappend ::register_file_clocks [list [$inst getName] $term]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::register_file_clocks] register file clock pins held off the tree"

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

# gated clocks get trees of their own
set ::gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend ::gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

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
