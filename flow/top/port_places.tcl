set block [ord::get_db_block]
set clock_ports {clk ring_clk}

# Port buffers on the east and west edges stand at their pins. Global
# placement puts them with the logic, and the fences there reach the die's
# edge, so legalization kept them out: 479 of the 510 port buffers stood
# over 30 um from their pins, and copy2_data[14] went from its register in
# the east fence through the channel between slices 1 and 2 and back (-143 ps
# after the tree). Ahead of design repair, each buffer is moved to its pin
# and joins the fence there, and any buffer chained between it and the logic
# is removed, so that repair buffers the nets from the new places.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc port_location {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  list $x $y
}

proc fence_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

proc chained_buffer {net buffer} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
    return ""
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {$inst ne $buffer && [is_buffer $inst] && ![$inst isDoNotTouch]} {
      return $inst
    }
  }
  return ""
}

set core [$block getCoreArea]
set moved 0
set chained {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports
      || ($x > [$core xMin] && $x < [$core xMax])} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![is_buffer $buffer]} {
      continue
    }
    lassign [port_location $bterm] x y
    $buffer setLocation $x $y
    set fence [fence_at $x $y]
    if {$fence ne "" && [$buffer getGroup] eq "NULL"} {
      $fence addInst $buffer
    }
    incr moved

    set inner [[$buffer findITerm [expr {$input ? "Y" : "A"}]] getNet]
    set previous $buffer
    while {$inner ne "NULL" && [set next [chained_buffer $inner $previous]] ne ""} {
      lappend chained [$next getName]
      set inner [[$next findITerm [expr {$input ? "Y" : "A"}]] getNet]
      set previous $next
    }
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
}
puts "port buffers: $moved moved to their pins, [llength $chained] chained buffers removed"
