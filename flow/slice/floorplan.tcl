# Sourced twice: before the floorplan is made, to set the outline, and after,
# to place the SRAMs.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set srams {}
foreach name [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
  lappend srams [$block findInst $name]
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / $dbu}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / $dbu}]

# The north band holds the ring node and the table access path under the
# north pins. The south band holds the 52 descriptor pins below the west
# stack and the 64 copy-link pins below the east stack, about 0.2 um apart,
# with their port registers.
set north_band 6.0
set south_band 16.0
set core_space 1.08

# Stacked SRAMs that abut put their M4 supply bars too close across the
# seam, so each stack keeps a gap of twenty M4 pitches.
set stack_gap 0.96

if {![llength [$block getRows]]} {
  # outline: SRAMs and cells, the cells grown as layout grows them, at the target utilization
  set cell_area 0.0
  set sram_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($sram_area + $cell_area * $::env(SLICE_CELL_GROWTH)) * 100.0 / $::env(SLICE_UTILIZATION)}]

  # rows are 0.27 um tall and sites 0.054 um wide
  set height [expr {0.27 * ceil(($north_band + 2 * $sram_height + $stack_gap + $south_band) / 0.27)}]
  set width [expr {0.054 * ceil($core_area / $height / 0.054)}]
  puts [format "slice outline: cells %.0f um2 grown by %.2f, SRAMs %.0f um2, core %.3f x %.3f um" \
    $cell_area $::env(SLICE_CELL_GROWTH) $sram_area $width $height]

  set ::env(CORE_AREA) [list $core_space $core_space [expr {$core_space + $width}] [expr {$core_space + $height}]]
  set ::env(DIE_AREA) [list 0 0 [expr {2 * $core_space + $width}] [expr {2 * $core_space + $height}]]
  return
}

# SRAMs: the head table stacked at the west edge with its pins facing east,
# the node table at the east edge with its pins facing west, both stacks
# hanging from the north band. Their pins are on M4, so each bottom edge
# lies on the 0.048 um M4 pitch.
set core [$block getCoreArea]
set west [expr {[$core xMin] / $dbu}]
set east [expr {[$core xMax] / $dbu - $sram_width}]
set bottom [expr {0.048 * floor(([$core yMax] / $dbu - $north_band - 2 * $sram_height - $stack_gap) / 0.048)}]

set heads [lmap inst $srams { expr {[string match *head* [$inst getName]] ? $inst : [continue]} }]
set nodes [lmap inst $srams { expr {[string match *node* [$inst getName]] ? $inst : [continue]} }]
if {[llength $heads] != 2 || [llength $nodes] != 2} {
  error "expected two head-table and two node-table SRAMs, found [llength $heads] and [llength $nodes]"
}

foreach head $heads node $nodes {
  place_macro -macro_name [$head getName] -location [list $west $bottom] -orientation MY -exact
  place_macro -macro_name [$node getName] -location [list $east $bottom] -orientation R0 -exact
  set bottom [expr {$bottom + $sram_height + $stack_gap}]
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}
