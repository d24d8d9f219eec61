# Pins are placed after the power grid, so each lands on a free track, and
# are fixed, so the pin placer leaves them.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $dbu}]

# spread pins evenly over a stretch of one edge, the first name at its start
proc place_edge_pins {names edge from to} {
  upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
  set step [expr {($to - $from) / [llength $names]}]
  set at [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list $die_left $at] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_right $at] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $at $die_bottom] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $at $die_top] -force_to_die_boundary }
    }
    set at [expr {$at + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# the SRAM stacks, found by their pin sides
set west_stack_bottom $die_top
set east_stack_bottom $die_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bottom [expr {[[$inst getBBox] yMin] / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set west_stack_bottom [expr {min($west_stack_bottom, $bottom)}]
  } else {
    set east_stack_bottom [expr {min($east_stack_bottom, $bottom)}]
  }
}
set low [expr {$core_bottom + 1.0}]

# west edge, below the head-table stack: descriptor broadcast and slot
set west_pins [concat in_desc_valid in_slot [bus in_slot_slice 2] [bus in_desc_data 48]]
place_edge_pins $west_pins west $low [expr {$west_stack_bottom - 2.0}]

# east edge, below the node-table stack: copy link and its credit
set east_pins [concat copy_valid copy_credit [bus copy_data 62]]
place_edge_pins $east_pins east $low [expr {$east_stack_bottom - 2.0}]

# south edge, middle: count report, slot request, walk credit and slice index
set south_pins [concat count_valid [bus count 5] slot_req walk_credit [bus slice_id 2]]
set middle [expr {($die_left + $die_right) / 2}]
place_edge_pins $south_pins south [expr {$middle - 6.0}] [expr {$middle + 6.0}]

# north edge: ring input to the west and output to the east, as the ring
# runs from slice to slice, and clocks, resets and scan between them
set width [expr {$die_right - $die_left}]
set third [expr {$width / 3}]
place_edge_pins [concat ring_in_valid [bus ring_in_data 16]] north [expr {$die_left + 1.0}] [expr {$die_left + $third}]
set middle_pins [list ring_reset_n ring_clk {scan_in[3]} {scan_out[3]} core_reset_n clk scan_en test_mode \
  {scan_in[0]} {scan_out[0]} {scan_in[1]} {scan_out[1]} {scan_in[2]} {scan_out[2]}]
place_edge_pins $middle_pins north [expr {$die_left + $third}] [expr {$die_right - $third}]
place_edge_pins [concat ring_out_valid [bus ring_out_data 16]] north [expr {$die_right - $third}] [expr {$die_right - 1.0}]

# every signal port placed, and the count on each edge
set counts [dict create west 0 east 0 south 0 north 0]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || ![llength [[lindex $pins 0] getBoxes]]} {
    lappend unplaced [$bterm getName]
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set distances [dict create west [expr {$x - $die_left}] east [expr {$die_right - $x}] \
    south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  dict incr counts $side
}
puts "slice pins: [join [lmap {side count} $counts {list $side $count}] {, }]"
if {[llength $unplaced]} {
  error "unplaced ports: [join $unplaced {, }]"
}
