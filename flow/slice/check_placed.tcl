# The globally placed slice against the committed functional constraints.
# Run under the layout tool's strict flag, a constraint that matches nothing
# stops the run as it is read. The placed design is written as DEF once
# every check passes.

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SLICE_SDC)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# constraints: check_setup writes nothing when every endpoint is timed, every
# register clocked and every port delayed
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose > $report
set channel [open $report]
set found [string trim [read $channel]]
close $channel
if {$found ne ""} {
  lappend failures "constraints leave gaps, see $report"
}

# SRAMs: fixed, inside the core, clear of each other and of the rows, with
# every signal pin on an M4 track
set core [$block getCoreArea]
set rows [lmap row [$block getRows] { $row getBBox }]
set m4 [[$block getTech] findLayer M4]
foreach y [[$block findTrackGrid $m4] getGridY] {
  set track($y) 1
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  foreach row $rows {
    if {[$box xMin] < [$row xMax] && [$row xMin] < [$box xMax] && [$box yMin] < [$row yMax] && [$row yMin] < [$box yMax]} {
      lappend failures "$name lies on a row"
      break
    }
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {![info exists track([expr {([$pin yMin] + [$pin yMax]) / 2}])]} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend failures "$name has $off_track signal pins off the M4 tracks"
  }
}
if {[llength $macros] != 4} {
  lappend failures "[llength $macros] SRAMs, not 4"
}

# supplies: every supply pin on VDD or VSS, and each grid in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins on neither VDD nor VSS"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  error "placed slice: [join $failures {; }]"
}
puts "placed slice: constraints, SRAMs and supplies pass"
write_def $::env(SLICE_PLACED_DEF)
