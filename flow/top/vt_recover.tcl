# SLVT cells go back to their LVT twins wherever the setup slack through the
# cell stays above the margin afterwards. The twins share the footprint and
# pin shapes, so a routed database keeps its wires. Each swap is timed at
# once and undone if the slack through the cell falls below the margin.
# Cells that drive a clock net keep their Vt: a slower clock buffer or clock
# gate delays every capture behind it, and the first ECO of this kind took
# the top's worst hold from +5.1 to +0.4 ps through the banks' clock trees.
# On the data paths hold only gains, since an LVT cell is slower at every
# corner.

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc cell_setup_slack {inst_name} {
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc recover_vt {margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # candidates with the most slack first
  set candidates {}
  set clock_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [$master isFiller] || [string match TAPCELL* $name]} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    if {[drives_clock $inst]} {
      incr clock_cells
      continue
    }
    set slack [cell_setup_slack [$inst getName]]
    if {$slack > $margin} {
      lappend candidates [list $inst $twin $slack]
    }
  }
  set candidates [lsort -real -decreasing -index 2 $candidates]

  set swapped 0
  set kept 0
  foreach candidate $candidates {
    lassign $candidate inst twin
    set original [$inst getMaster]
    $inst swapMaster $twin
    if {[cell_setup_slack [$inst getName]] < $margin} {
      $inst swapMaster $original
      incr kept
    } else {
      incr swapped
    }
  }
  puts "vt recovery: [llength $candidates] SLVT cells above [format %.0f $margin] ps, $swapped moved to LVT, $kept kept, $clock_cells clock drivers left as they are"
  return $swapped
}
