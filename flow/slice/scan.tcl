# Sourced twice: before placement it swaps the registers for scan flops, and
# after the first global placement it stitches the chains by location. The
# synchronizers' stages stay plain flops on no chain, so no chain can end on
# a synchronizer's first stage.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc is_synchronizer {inst} {
  string match *_sync.stage* [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set scan_flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

if {![llength $scan_flops]} {
  # swap: same drive and threshold, scan enable on scan_en, scan input open
  # until the chains are stitched; the name stays, so equivalence pairs it
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] || [is_synchronizer $inst]} {
      continue
    }
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [lmap term {CLK D QN} { [$inst findITerm $term] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach term {CLK D QN} net $nets {
      [$inst findITerm $term] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped registers swapped for scan flops"
  return
}

# stitch: the clock port that reaches each flop, and the clock gate it sits
# behind, if any, through clock gates and repeaters
proc clock_source {net} {
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set source [driver_of $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gate]
}

set domains [dict create clk {} ring_clk {}]
set gates [dict create]
foreach inst $scan_flops {
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked by '$clock', neither clk nor ring_clk"
  }
  dict lappend domains $clock $inst
  dict set gates $inst $gate
}

# Order of a chain: south along the west half of its flops, then north along
# the east half, so it starts and ends near its pins on the north edge. The
# flops behind one clock gate stay together, in that order, since a link
# between branches of the tree needs hold buffers where one within a branch
# seldom does.
proc chain_order {flops gates} {
  set xs [lsort -integer [lmap inst $flops { lindex [$inst getLocation] 0 }]]
  set ys [lsort -integer [lmap inst $flops { lindex [$inst getLocation] 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set low [lindex $ys 0]
  set high [lindex $ys end]
  set keyed {}
  set sums [dict create]
  set counts [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set key [expr {$x < $middle ? $high - $y : $high - $low + $y - $low}]
    set gate [dict get $gates $inst]
    dict incr sums $gate $key
    dict incr counts $gate
    lappend keyed [list $inst $gate $key]
  }
  set ranked [lmap item $keyed {
    lassign $item inst gate key
    list $inst [expr {double([dict get $sums $gate]) / [dict get $counts $gate]}] $gate $key
  }]
  lmap item [lsort -real -index 1 [lsort -index 2 [lsort -integer -index 3 $ranked]]] { lindex $item 0 }
}

# chains 0 to 2 share the clk flops as west, middle and east thirds; chain 3
# takes the ring_clk flops
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [dict get $domains clk]]
set third [expr {([llength $core_flops] + 2) / 3}]
set chains [list \
  [lrange $core_flops 0 [expr {$third - 1}]] \
  [lrange $core_flops $third [expr {2 * $third - 1}]] \
  [lrange $core_flops [expr {2 * $third}] end] \
  [dict get $domains ring_clk]]

set index 0
foreach flops $chains {
  set order [chain_order $flops $gates]

  # scan input: the port's net, past a port buffer if there is one
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # scan output: the tie cell that held the port low gives way to the last
  # flop, through the port's output buffers if there are any
  set port [$block findBTerm "scan_out\[$index\]"]
  set load $port
  set tied [$port getNet]
  set source [driver_of $tied]
  while {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    set load [[$source getInst] findITerm A]
    set tied [$load getNet]
    set source [driver_of $tied]
  }
  if {$source eq "" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not held low by a tie cell"
  }
  $load disconnect
  if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $tied
  }
  if {$load eq $port} {
    # a port buffer, as every other output has, placed inside the core
    # under the pin; the port's net keeps the port's name
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "scan_output$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [$port getName]]
    [$buffer findITerm Y] connect $net
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMax] - [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
  }
  $load connect $net

  set last [lindex $order end]
  puts [format "scan: chain %d, %d flops, %s to %s" $index [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
  incr index
}
global_connect
