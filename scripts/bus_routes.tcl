set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef build/slice/views/erc_slice.lef

# the routed top that sign-off reads, unless another is named
set def build/top/final.def
if {[info exists ::env(BUS_DEF)]} {
  set def $::env(BUS_DEF)
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Each bus is a list of rules. "from" follows a driver's net through the
# repeaters to the first other cells and keeps the nets that reach a load
# matching the rule's load pattern. "to" follows a sink register's data
# input back through the repeaters. Names are matched with their escapes
# removed, as inst/pin or port/NAME.
set buses {
  descriptor_near {
    {from {^u_ingress\.(in_desc_data|in_desc_valid|in_slot|in_slot_slice)} {^(u_slice[01]/|u_broadcast_station\.)}}
  }
  descriptor_far {
    {from {^u_broadcast_station\.} {^u_slice[23]/}}
  }
  copy_link_0 {
    {from {^u_slice0/copy_(valid|data)} {.}}
    {from {^g_copy\[0\]\.g_near\.u_copy_station\.out_data\[([1-9]|[1-6][0-9])\]} {.}}
  }
  copy_link_1 {
    {from {^u_slice1/copy_(valid|data)} {.}}
    {from {^g_copy\[1\]\.g_near\.u_copy_station\.out_data\[([1-9]|[1-6][0-9])\]} {.}}
  }
  copy_link_2 {
    {from {^u_slice2/copy_(valid|data)} {.}}
  }
  copy_link_3 {
    {from {^u_slice3/copy_(valid|data)} {.}}
  }
  copy_credits {
    {from {^copy_port_credit\[} {.}}
    {from {^g_copy\[[01]\]\.g_near\.u_copy_station\.out_data\[0\]} {.}}
  }
  count_reports {
    {from {^u_slice[0-3]/count} {.}}
  }
  slot_requests {
    {from {^u_slice[0-3]/slot_req} {.}}
    {from {^u_credit_station\.out_data\[[23]\]} {.}}
  }
  walk_credits {
    {from {^u_slice[0-3]/walk_credit} {.}}
    {from {^u_credit_station\.out_data\[[01]\]} {.}}
  }
  handle_to_merge {
    {from {^u_ingress\.(in_desc_data\[([0-9]|1[0-3])\]|in_desc_valid)} {^u_count_merge\.}}
  }
  increment_to_copies {
    {from {^u_count_merge\.(line_handle\[5\]|line_valid\[5\]|near_sum|count_q)} {.}}
    {to {^u_count_merge\.g_bank\[[0-3]\]\.copy_}}
  }
  increment_to_banks {
    {from {^u_count_merge\.g_bank\[[0-3]\]\.copy_} {.}}
  }
  stages_to_banks {
    {from {^u_count_merge\.(line_handle|line_valid)\[[3-5]\]} {^u_bank[0-3]/}}
  }
  increment_credits {
    {from {^u_bank[0-3]/(u_flow\.inc_credit|sweep_done)} {.}}
  }
  txd_to_copies {
    {from {^u_txd_port\.g_link\[[0-3]\]\.(port_valid|port_handle|skid_entry)} {.}}
    {to {^u_txd_port\.g_link\[[0-3]\]\.out_}}
  }
  txd_to_banks {
    {from {^u_txd_port\.g_link\[[0-3]\]\.out_} {.}}
  }
  decrement_credits {
    {from {^u_bank[0-3]/u_flow\.dec_credit} {.}}
  }
  free_to_station {
    {from {^u_bank[0-3]/(u_free_queue\.(free_valid|free_key)|bank_number)} {^u_free_station\.}}
    {to {^u_free_station\.}}
  }
  free_to_port {
    {from {^u_free_station\.} {.}}
  }
  ring {
    {from {^u_slice[0-3]/ring_out} {.}}
    {from {^port/ring_in} {.}}
  }
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc iterm_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return ""
}

# nets from a driver through the repeaters that reach a wanted load
proc follow_forward {net loads} {
  global found
  if {$net eq "NULL"} {
    return 0
  }
  set reached 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [output_iterm $inst]
      if {$out ne "" && [follow_forward [$out getNet] $loads]} {
        set reached 1
      }
    } elseif {[regexp $loads [iterm_name $iterm]]} {
      set reached 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp $loads "port/[$bterm getName]"]} {
      set reached 1
    }
  }
  if {$reached} {
    dict set found [$net getName] $net
  }
  return $reached
}

# nets from a sink back through the repeaters
proc follow_back {net} {
  global found
  if {$net eq "NULL" || [dict exists $found [$net getName]]} {
    return
  }
  dict set found [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set in [input_iterm $inst]
      if {$in ne ""} {
        follow_back [$in getNet]
      }
    }
  }
}

# all pins once, by name
set outputs {}
set inputs {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getIoType]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {$type eq "OUTPUT"} {
      lappend outputs [list [iterm_name $iterm] [$iterm getNet]]
    } elseif {$type eq "INPUT"} {
      lappend inputs [list [iterm_name $iterm] [$iterm getNet]]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT"} {
    lappend outputs [list "port/[$bterm getName]" [$bterm getNet]]
  }
}

# slice outlines, for the length that runs over them
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "erc_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlap {low high box_low box_high} {
  return [expr {max(0, min($high, $box_high) - max($low, $box_low))}]
}

# wire length of a net by layer, all of it and over the slices
proc add_wire {net} {
  global length over slice_boxes segments bus dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous ""
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    set point [lrange [$decoder getPoint] 0 1]
    set layer [[$decoder getLayer] getName]
    if {$previous ne ""} {
      lassign $previous x0 y0
      lassign $point x1 y1
      set xl [expr {min($x0, $x1)}]
      set xh [expr {max($x0, $x1)}]
      set yl [expr {min($y0, $y1)}]
      set yh [expr {max($y0, $y1)}]
      dict incr length $layer [expr {$xh - $xl + $yh - $yl}]
      puts $segments [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $bus $layer \
        [expr {double($xl) / $dbu}] [expr {double($yl) / $dbu}] [expr {double($xh) / $dbu}] [expr {double($yh) / $dbu}]]
      foreach box $slice_boxes {
        lassign $box bxl byl bxh byh
        if {$yl == $yh && $yl >= $byl && $yl <= $byh} {
          dict incr over $layer [overlap $xl $xh $bxl $bxh]
        } elseif {$xl == $xh && $xl >= $bxl && $xl <= $bxh} {
          dict incr over $layer [overlap $yl $yh $byl $byh]
        }
      }
    }
    set previous $point
  }
}

# registers and slice pins at the ends of a bus's nets, by group: indices
# and the synthesized register suffix are dropped
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

proc station_group {iterm} {
  set inst [$iterm getInst]
  set name [plain [$inst getName]]
  if {[[$inst getMaster] getName] eq "erc_slice"} {
    return "$name pins"
  }
  regsub {\$.*$} $name "" name
  regsub {(\[\d+\])+$} $name "" name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# a register counts where the bus drives its data input or its output drives
# the bus, not where the scan chain passes
proc add_stations {net} {
  global stations
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_register $inst] && ($pin eq "D" || [$iterm getIoType] eq "OUTPUT"))
        || [[$inst getMaster] getName] eq "erc_slice"} {
      dict set stations [station_group $iterm] [$inst getName] 1
    }
  }
}

set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set out build/bus_plan
if {[info exists ::env(BUS_OUT)]} {
  set out $::env(BUS_OUT)
}
file mkdir $out
set report [open $out/bus_routes.tsv w]
set net_list [open $out/bus_nets.tsv w]
set segments [open $out/bus_segments.tsv w]

# outlines of the die, the slices and the register files, for the picture
set outlines [open $out/outlines.tsv w]
proc outline {kind box} {
  global outlines dbu
  puts $outlines [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
outline die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    outline [[$inst getMaster] getName] [$inst getBBox]
  }
}
close $outlines

# die, blocks and the top's own registers, for the floorplan table
set placement [open $out/placement.tsv w]
puts $placement "database\t$def"
proc place {kind name master orient box} {
  global placement dbu
  puts $placement [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $name $master $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
place die [$block getName] - - [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    place block [plain [$inst getName]] [$master getName] [$inst getOrient] [$inst getBBox]
  } elseif {[is_register $inst]} {
    place register [plain [$inst getName]] [$master getName] [$inst getOrient] [$inst getBBox]
  }
}
close $placement
puts $report [join [concat bus nets total $layers over_M6 over_M7 stations] \t]

set empty 0
foreach {bus rules} $buses {
  set found [dict create]
  foreach rule $rules {
    lassign $rule kind pattern loads
    if {$kind eq "from"} {
      foreach pin $outputs {
        lassign $pin name net
        if {[regexp $pattern $name]} {
          follow_forward $net $loads
        }
      }
    } else {
      foreach pin $inputs {
        lassign $pin name net
        if {[regexp $pattern $name] && [string match */D $name]} {
          follow_back $net
        }
      }
    }
  }
  set length [dict create]
  set over [dict create]
  set stations [dict create]
  dict for {name net} $found {
    add_wire $net
    add_stations $net
    puts $net_list "$bus\t$name"
  }
  set total 0
  foreach layer $layers {
    if {[dict exists $length $layer]} {
      incr total [dict get $length $layer]
    }
  }
  if {[dict size $found] == 0} {
    incr empty
  }
  set row [list $bus [dict size $found] [format %.1f [expr {double($total) / $dbu}]]]
  foreach layer $layers {
    lappend row [format %.1f [expr {[dict exists $length $layer] ? double([dict get $length $layer]) / $dbu : 0.0}]]
  }
  foreach layer {M6 M7} {
    lappend row [format %.1f [expr {[dict exists $over $layer] ? double([dict get $over $layer]) / $dbu : 0.0}]]
  }
  set groups {}
  dict for {group members} $stations {
    lappend groups "$group ([dict size $members])"
  }
  lappend row [join [lsort $groups] {; }]
  puts [join $row "  "]
  puts $report [join $row \t]
}
close $report
close $net_list
close $segments

# a bus that matched no net means a pattern lost its instances
if {$empty > 0} {
  puts "FAIL bus_routes: $empty buses matched no net"
  exit 1
}
puts "PASS bus_routes: every bus matched its nets"
