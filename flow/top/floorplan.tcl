source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# Instances by master, in name order. Flat netlists keep the module path as a
# prefix with a dot, hierarchical ones with a slash, and both are accepted.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [string map {\\ ""} [$inst getName]] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc instances_under {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp "^${pattern}" $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

source [file join [file dirname [info script]] scan.tcl]

# slices, west to east
set slices [instances_of erc_slice]
if {[llength $slices] != 4} {
  error "expected four erc_slice instances, found [llength $slices]"
}
for {set k 0} {$k < 4} {incr k} {
  set name [[lindex $slices $k] getName]
  place_macro -macro_name $name -location [list $slice_x($k) $slice_y] -orientation R0
}

# Register files of a bank, in the order of handle[3:2]. Each pair stands on
# either side of the bank's logic with its pins facing it: the west files are
# mirrored, and a gap behind the inner file gives the outer file's pins room.
set rf_y $core_y0
for {set bank 0} {$bank < 4} {incr bank} {
  set files {}
  foreach inst [instances_of fakeregfile_128x64] {
    if {[regexp "^u_bank${bank}\[./\]" [string map {\\ ""} [$inst getName]]]} {
      lappend files $inst
    }
  }
  if {[llength $files] != 4} {
    error "expected four register files in u_bank$bank, found [llength $files]"
  }
  set x0 $bank_x0($bank)
  set x1 [expr {$x0 + $bank_width}]
  set places [list \
    [list $x0 MY] \
    [list [expr {$x0 + $rf_width + $rf_pin_gap}] MY] \
    [list [expr {$x1 - 2 * $rf_width - $rf_pin_gap}] R0] \
    [list [expr {$x1 - $rf_width}] R0]]
  foreach inst $files place $places {
    lassign $place x orientation
    set x [expr {[snap_down [expr {$x - $rf_phase}] $slice_grid] + $rf_phase}]
    place_macro -macro_name [$inst getName] -location [list $x $rf_y] -orientation $orientation
  }
}

# Regions of the plan. Each unit's cells are fenced into its region. A band
# of rows under the slices and most of the channels stay open for repeaters
# of the buses that pass between regions.
proc unit_fence {name boxes patterns} {
  set block [ord::get_db_block]
  set members [instances_under $patterns]
  if {[llength $members] == 0} {
    error "fence $name: no instance matches $patterns"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set dbu [$block getDbUnitsPerMicron]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "fence $name: [llength $members] cells"
}

set channel_12_x0 [expr {$slice_x(1) + $slice_width}]
set channel_12_x1 $slice_x(2)
set channel_23_x0 [expr {$slice_x(2) + $slice_width}]
set channel_23_x1 $slice_x(3)
set band_y0 [expr {$strip_top - 8 * $row_height}]
set station_y1 [expr {$strip_top + 24.0}]
set reset_y0 [expr {$core_y1 - 12.0}]
set ring_y0 [expr {$core_y1 - 60.0}]

# west margin beside u_slice0, down to the band over the banks
unit_fence west [list \
  [list $core_x0 $band_y0 $west_edge $strip_top] \
  [list $core_x0 $strip_top $west_edge $core_y1]] \
  {u_ingress[./] u_free_port[./] ingress_reset_n free_reset_n}

# each bank with its lane registers and its copy of the increment register
for {set bank 0} {$bank < 4} {incr bank} {
  set x0 $bank_x0($bank)
  unit_fence bank$bank [list [list $x0 $core_y0 [expr {$x0 + $bank_width}] $band_y0]] \
    [list "u_bank${bank}\[./\]" "bank_reset_n\\\[$bank\\\]" "u_count_merge\\.g_bank\\\[$bank\\\]\\."]
}

# Mid-strip, between banks 1 and 2: the count merge and the stations of the
# freed handles and the increment credits, so that no bank lies more than
# half the strip from them.
unit_fence merge [list [list $merge_x0 $core_y0 $merge_x1 $band_y0]] \
  {u_count_merge[./] u_free_station[./] u_credit_station[./] merge_reset_n}

# East margin, with the top's ring node at its north end: the copy ports
# and the transmit-done port. Its port registers hold a transfer while the
# skid buffer is full, so the whole port stands beside the east pins: placed
# mid-strip, its inputs missed by 327 ps after the clock tree.
unit_fence east [list \
  [list $bank_region_x1 $core_y0 $core_x1 $band_y0] \
  [list $east_edge $band_y0 $core_x1 $ring_y0]] \
  {{u_txd_port[./]} copy_port_ {g_copy_port\[[0-9]\][./]} txd_reset_n copy_reset_n credits_open}
unit_fence ring [list [list $east_edge $ring_y0 $core_x1 $core_y1]] \
  {u_ring_top[./] status_reset_n status_ring_reset_n}

# Channels: stations beside the slice pins they serve, and the reset
# synchronizers under the reset pins. Each unit's reset register stands in
# its unit's region, so only the slices' and the stations' reset registers
# stay here with the synchronizers.
unit_fence resets [list [list $channel_12_x0 $reset_y0 $channel_12_x1 $core_y1]] \
  {u_core_reset_sync[./] u_ring_reset_sync[./] slice_core_reset_n slice_ring_reset_n station_reset_n}
unit_fence descriptor_station [list [list $channel_12_x0 $strip_top $channel_12_x1 $station_y1]] \
  {u_broadcast_station[./]}
unit_fence copy_station [list [list $channel_23_x0 $strip_top $channel_23_x1 $station_y1]] \
  {{g_copy\[[01]\][./]}}

source [file join [file dirname [info script]] regions.tcl]
