set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef build/slice/views/erc_slice.lef

# the layout that sign-off read, unless another is named
set def build/signoff/erc_top/layout/final.def
if {[info exists ::env(BUS_DEF)]} {
  set def $::env(BUS_DEF)
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Each bus is a list of rules. "from" follows a driver's net through the
# repeaters to the first other cells and keeps the nets that reach a load
# matching the rule's load pattern. "to" follows a sink's net back through the
# repeaters. Names are matched with their escapes removed, as inst/pin or
# port/NAME.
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
  global length over slice_boxes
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

set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
file mkdir build/bus_plan
set report [open build/bus_plan/bus_routes.txt w]
set header [format "%-20s %5s %8s" bus nets total_um]
foreach layer $layers {
  append header [format " %7s" $layer]
}
append header "   over slices by layer"
puts $header
puts $report $header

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
        if {[regexp $pattern $name]} {
          follow_back $net
        }
      }
    }
  }
  set length [dict create]
  set over [dict create]
  dict for {name net} $found {
    add_wire $net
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
  set line [format "%-20s %5d %8.1f" $bus [dict size $found] [expr {double($total) / $dbu}]]
  foreach layer $layers {
    set um [expr {[dict exists $length $layer] ? double([dict get $length $layer]) / $dbu : 0.0}]
    append line [format " %7.1f" $um]
  }
  append line "  "
  foreach layer $layers {
    if {[dict exists $over $layer] && [dict get $over $layer] > 0} {
      append line [format " %s %.1f" $layer [expr {double([dict get $over $layer]) / $dbu}]]
    }
  }
  puts $line
  puts $report $line
}
close $report

# a bus that matched no net means a pattern lost its instances
if {$empty > 0} {
  puts "FAIL bus_routes: $empty buses matched no net"
  exit 1
}
puts "PASS bus_routes: every bus matched its nets"
