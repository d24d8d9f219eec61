# Sourced twice: from the floorplan, before the fences take their members, it
# swaps the top's registers for scan flops, and after global placement it
# stitches the top's chains 16 to 19 by location. Synchronizer stages stay
# plain flops on no chain, so no chain ends on a synchronizer's first stage.

set block [ord::get_db_block]
set db [ord::get_db]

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
  # swap: same drive and threshold, enable on scan_en, scan input open until
  # stitched; the name stays, so equivalence pairs each flop with its register
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]
        || [string match *_sync.stage* $name]} {
      continue
    }
    set nets [lmap term {CLK D QN} { [$inst findITerm $term] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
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

# the clock port that reaches a flop through clock gates and repeaters
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver_of $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create clk {} ring_clk {}]
foreach inst $scan_flops {
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked by '$clock', neither clk nor ring_clk"
  }
  dict lappend domains $clock $inst
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

# Order of a chain: its flops in columns of about 20 um from west to east,
# south in one column and north in the next, so the chain doubles back
# rather than jumping across the die.
proc chain_order {flops} {
  set column_width [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set columns [dict create]
  foreach inst $flops {
    dict lappend columns [expr {[lindex [$inst getLocation] 0] / $column_width}] $inst
  }
  set order {}
  set south 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -command by_y [dict get $columns $column]]
    if {$south} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set south [expr {!$south}]
  }
  return $order
}

# chains 16 to 18 take the clk flops as west, middle and east thirds, and
# chain 19 the ring_clk flops
set core_flops [lsort -command by_x [dict get $domains clk]]
set third [expr {([llength $core_flops] + 2) / 3}]
set chains [dict create \
  16 [lrange $core_flops 0 [expr {$third - 1}]] \
  17 [lrange $core_flops $third [expr {2 * $third - 1}]] \
  18 [lrange $core_flops [expr {2 * $third}] end] \
  19 [dict get $domains ring_clk]]

dict for {index flops} $chains {
  set order [chain_order $flops]

  # The last flop drives scan_out, which makes it a port register. The reset
  # registers under the north pins sit on an early branch of the tree, so
  # a chain that would end there starts there instead.
  while {[llength $order] > 1} {
    set last [lindex $order end]
    set group [$last getGroup]
    if {$group eq "NULL" || [$group getName] ne "resets"} {
      break
    }
    set order [linsert [lrange $order 0 end-1] 0 $last]
  }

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
  set load [$block findBTerm "scan_out\[$index\]"]
  set tied [$load getNet]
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
  $load connect $net
  if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $tied
  }

  puts [format "scan: chain %d, %d flops, %s to %s" $index [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
