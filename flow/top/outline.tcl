# Run by tclsh from config.mk for the die and core areas, and sourced by the
# floorplan, pin and grid scripts, so every stage reads one set of sizes (um).

set site_width 0.054
set row_height 0.270

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# slice outline
set lef [open $::env(SLICE_LEF)]
set in_slice 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*MACRO\s+erc_slice\s*$} $line]} {
    set in_slice 1
  } elseif {$in_slice && [regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> slice_width slice_height]} {
    break
  }
}
close $lef
if {![info exists slice_width]} {
  error "no SIZE of erc_slice in $::env(SLICE_LEF)"
}

# plan figures
set channel 12.0
set least_margin 8.0
set core_inset [expr {20 * $site_width}]
set aspect 2.5
set rf_width 8.36
set rf_height 33.6
set rf_halo 1.08
set rf_pin_gap 4.32

# Slices stand on a grid common to the sites and the M5 tracks (0.432 um),
# so the channels come out a little under 12 um.
set slice_grid 0.432
set slice_pitch [snap_down [expr {$slice_width + $channel}] $slice_grid]
set row_width [expr {3 * $slice_pitch + $slice_width}]

# Each bank holds four register files and its logic. The logic's area grows
# with the cache depth (about 21 um2 an entry over 60 um2 of read-modify-write
# and free queue), and is placed at 40% to leave room for repair and for
# hold buffers at the register file inputs: at 50% the placed banks filled
# 69% of their region and left routing faults between the files.
set cache_depth [expr {[info exists ::env(CACHE_DEPTH)] ? $::env(CACHE_DEPTH) : 16}]
set bank_logic_area [expr {60.0 + 21.0 * $cache_depth}]
set bank_density 0.4
set rf_footprint [expr {($rf_width + 2 * $rf_halo) * ($rf_height + $rf_halo)}]

# The register files' M4 pins lie at their edge, 48 nm from the ends of
# their M4 supply bars. Of the eight places on the 0.432 um grid of sites and
# tracks, some make the router reach the pins against the bar ends (spacing
# faults on M4 at both orientations); 0.216 um past a grid line was clean
# at both, so every file and bank stands there.
set rf_phase 0.216

# The strip holds a row of register files with their halo, the banks' logic
# over them and the open band under the slices. The height follows from the
# slices and the strip, the width from the aspect ratio, and the end margins
# take what the row of slices leaves, at least 8 um each. The banks fill the
# strip from the east margin westward, and the count merge needs 15 um of
# strip between them and the west region, so deep caches make the strip
# taller.
set strip_rows 22
while 1 {
  set strip_height [snap [expr {$rf_height + $rf_halo + $strip_rows * $row_height}] $row_height]
  set core_height [snap [expr {$slice_height + $strip_height}] $row_height]
  set die_height [expr {$core_height + 2 * $core_inset}]
  set die_width [snap [expr {$aspect * $die_height}] $site_width]
  set core_width [expr {$die_width - 2 * $core_inset}]
  if {$core_width < $row_width + 2 * $least_margin} {
    set core_width [expr {ceil(($row_width + 2 * $least_margin) / $site_width) * $site_width}]
    set die_width [expr {$core_width + 2 * $core_inset}]
  }

  set core_x0 $core_inset
  set core_y0 $core_inset
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]

  # slices flush with the core's north edge, west to east
  set slice_y [snap_down [expr {$core_y1 - $slice_height}] $row_height]
  set strip_top $slice_y
  set strip_height [expr {$strip_top - $core_y0}]
  set slice_x(0) [snap_down [expr {$core_x0 + ($core_width - $row_width) / 2}] $slice_grid]
  for {set k 1} {$k < 4} {incr k} {
    set slice_x($k) [expr {$slice_x(0) + $k * $slice_pitch}]
  }
  set west_edge $slice_x(0)
  set east_edge [expr {$slice_x(3) + $slice_width}]

  set bank_width [expr {($bank_logic_area / $bank_density + 4 * $rf_footprint) / $strip_height}]
  set bank_width [expr {max($bank_width, 4 * $rf_width + 2 * $rf_pin_gap + 8.0)}]
  set bank_width [snap $bank_width $slice_grid]
  set bank_region_x1 [expr {[snap_down [expr {$core_x1 - $least_margin - $rf_phase}] $slice_grid] + $rf_phase}]
  set bank_region_x0 [expr {$bank_region_x1 - 4 * $bank_width}]
  set west_strip_x1 [expr {$slice_x(0) + $slice_width / 2}]
  if {$bank_region_x0 - $west_strip_x1 >= 15.0} {
    break
  }
  incr strip_rows 4
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  switch -- [lindex $argv 0] {
    die {puts [format "0 0 %.3f %.3f" $die_width $die_height]}
    core {puts [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]}
    default {
      puts [format "die %.3f x %.3f um (%.2f:1), slice %.3f x %.3f, strip %.3f, bank %.3f, bank region %.3f to %.3f" \
        $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height \
        $strip_height $bank_width $bank_region_x0 $bank_region_x1]
      puts [format "end margins %.3f and %.3f um, channels %.3f um" [expr {$slice_x(0) - $core_x0}] \
        [expr {$core_x1 - $slice_x(3) - $slice_width}] [expr {$slice_pitch - $slice_width}]]
    }
  }
}
