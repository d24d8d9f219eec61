# Sourced before the floorplan exists, this sets the die and core areas from
# the slice's abstract and the banks' synthesized area. Sourced later, by the
# floorplan, pin and grid scripts, it gives the same sizes (um) from the die.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# slice outline
set slice_master [[ord::get_db] findMaster erc_slice]
if {$slice_master eq "NULL"} {
  error "no abstract of erc_slice is loaded"
}
set slice_width [expr {[$slice_master getWidth] / $dbu}]
set slice_height [expr {[$slice_master getHeight] / $dbu}]

# plan figures
set channel 12.0
set least_margin 8.0
set least_merge 15.0
set core_inset [expr {20 * $site_width}]
set aspect 2.5
set rf_width 8.36
set rf_height 33.6
set rf_halo 1.08
set rf_pin_gap 4.32
set rf_footprint [expr {($rf_width + 2 * $rf_halo) * ($rf_height + $rf_halo)}]

# Slices stand on a grid common to the sites and the M5 tracks (0.432 um),
# so the channels come out a little under 12 um.
set slice_grid 0.432
set slice_pitch [snap_down [expr {$slice_width + $channel}] $slice_grid]
set row_width [expr {3 * $slice_pitch + $slice_width}]

# The register files' M4 pins lie at their edge, 48 nm from the ends of
# their M4 supply bars. Of the eight places on the 0.432 um grid of sites and
# tracks, some make the router reach the pins against the bar ends (spacing
# faults on M4 at both orientations); 0.216 um past a grid line was clean
# at both, so every file and bank stands there.
set rf_phase 0.216

if {![llength [$block getRows]]} {
  # A bank's synthesized cells fill 47% of its region. Repair and hold
  # buffers then bring a placed bank to about 55 to 60%. Sparser regions
  # spread the cache's logic (30% lost 150 ps at placement), and at 42% the
  # die came out at 73,500 um2. The strip grows in steps of four rows, and
  # at 46% the banks with the decrement burst took one step more, a die of
  # 70,741 um2 over the outline's goal of 70,000. The banks then take the
  # strip's whole width anyway, as below.
  set bank_density 0.47
  # A netlist whose gates carry no module path shows only the banks'
  # registers here, and would make the banks far too narrow.
  set bank_logic_area 0.0
  for {set bank 0} {$bank < 4} {incr bank} {
    set area 0.0
    set gates 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp "^u_bank${bank}\[./\]" [string map {\\ ""} [$inst getName]]]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {![$master isSequential]} {
          incr gates
        }
      }
    }
    if {!$gates} {
      error "the gates of u_bank$bank carry no module path in their names, so its area is unknown"
    }
    set bank_logic_area [expr {max($bank_logic_area, $area)}]
  }

  # The strip holds a row of register files with their halo, the banks'
  # logic over them and the open band under the slices. The height follows
  # from the slices and the strip, the width from the aspect ratio, and the
  # end margins take what the row of slices leaves, at least 8 um each. The
  # banks fill the strip from the east margin westward and leave 15 um of it
  # to the count merge and its stations, so large banks make the strip
  # taller. The west ports stand in the west end beside u_slice0, which the
  # slices leave open, and take none of the strip.
  set strip_rows 22
  while 1 {
    set strip_height [snap [expr {$rf_height + $rf_halo + $strip_rows * $row_height}] $row_height]
    set core_height [snap [expr {$slice_height + $strip_height}] $row_height]
    set core_width [snap [expr {$aspect * ($core_height + 2 * $core_inset) - 2 * $core_inset}] $site_width]
    set core_width [expr {max($core_width, ceil(($row_width + 2 * $least_margin) / $site_width) * $site_width)}]
    set bank_width [expr {($bank_logic_area / $bank_density + 4 * $rf_footprint) / $strip_height}]
    set bank_width [snap [expr {max($bank_width, 4 * $rf_width + 2 * $rf_pin_gap + 8.0)}] $slice_grid]
    if {$core_width - $least_margin - 4 * $bank_width >= $least_merge} {
      break
    }
    incr strip_rows 4
  }

  # The banks then take the strip's whole width but the count merge, since
  # their own paths are the worst of the top at placement.
  set bank_room [expr {($core_width - $least_margin - $least_merge) / 4}]
  set bank_width [expr {max($bank_width, [snap_down $bank_room $slice_grid])}]
  set ::env(CORE_AREA) [list $core_inset $core_inset [expr {$core_inset + $core_width}] \
    [expr {$core_inset + $core_height}]]
  set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $core_inset}] \
    [expr {$core_height + 2 * $core_inset}]]
  odb::dbDoubleProperty_create $block bank_width $bank_width
  puts [format "outline: die %.3f x %.3f um, strip %.3f um, banks of %.0f um2 of cells, %.3f um wide" \
    [expr {$core_width + 2 * $core_inset}] [expr {$core_height + 2 * $core_inset}] $strip_height \
    $bank_logic_area $bank_width]
  return
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set bank_width [[odb::dbDoubleProperty_find $block bank_width] getValue]

# slices flush with the core's north edge, west to east
set slice_y [snap_down [expr {$core_y1 - $slice_height}] $row_height]
set strip_top $slice_y
set strip_height [expr {$strip_top - $core_y0}]
set slice_x(0) [snap_down [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2}] $slice_grid]
for {set k 1} {$k < 4} {incr k} {
  set slice_x($k) [expr {$slice_x(0) + $k * $slice_pitch}]
}
set west_edge $slice_x(0)
set east_edge [expr {$slice_x(3) + $slice_width}]

# Banks from the east margin westward, two on each side of the count merge.
# The merge and the stations of the freed handles and the increment credits
# stand mid-strip, so that no bank lies more than half the strip from them:
# with the merge at the west end, the increment sum took 350 um of wire to
# bank 3 and missed by 229 ps after routing.
set bank_region_x1 [expr {[snap_down [expr {$core_x1 - $least_margin - $rf_phase}] $slice_grid] + $rf_phase}]
set bank_region_x0 [expr {$bank_region_x1 - 4 * $bank_width}]
set merge_width [snap_down [expr {$bank_region_x0 - $core_x0}] $slice_grid]
for {set bank 0} {$bank < 4} {incr bank} {
  set bank_x0($bank) [expr {$bank_region_x0 + $bank * $bank_width - ($bank < 2 ? $merge_width : 0.0)}]
}
set merge_x0 [expr {$bank_x0(1) + $bank_width}]
set merge_x1 $bank_x0(2)
