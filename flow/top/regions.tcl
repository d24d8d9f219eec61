# The placer keeps every cell of no fence outside all fences, so glue from
# synthesis and buffers from repair are given to the fence of the cells they
# serve before each placement. A cell whose fenced neighbours lie in one
# fence joins it, and a placed cell between fences joins the nearest of them
# if it stands within a few microns. A buffer joins by its neighbours only
# when none of them is free, so that a repeater chain leaving a fence keeps
# its buffers out of it but those near it: joining by one fenced neighbour
# drew a chain of 60 repeaters from bank 0 to the east margin into bank 0's
# region (-323 ps), and the same rule for every cell left the transmit-done
# port's logic outside its fence (-312 ps). Other cells, and those that touch a slice
# pin, stay free and are placed in the channels or the open band under the
# slices. Nets of high fanout (clock roots, resets, scan enable) are not
# followed, so clock buffers join the fence of the registers they drive.

proc fence_of_macro {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x > [$boundary xMin] && $x < [$boundary xMax] && $y > [$boundary yMin] && $y < [$boundary yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

proc fence_distance {inst group} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach boundary [[$group getRegion] getBoundaries] {
    set dx [expr {max([$boundary xMin] - $x, 0, $x - [$boundary xMax])}]
    set dy [expr {max([$boundary yMin] - $y, 0, $y - [$boundary yMax])}]
    set nearest [expr {min($nearest, $dx + $dy)}]
  }
  return $nearest
}

proc adopt_free_cells {{max_fanout 40} {reach 5.0}} {
  set block [ord::get_db_block]
  set macro_fence [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_fence [$inst getName] [fence_of_macro $inst]
    }
  }

  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} {
        continue
      }
      set fences {}
      set touches_slice 0
      set free_neighbour 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] > $max_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[[$neighbour getMaster] isBlock]} {
            set fence [dict get $macro_fence [$neighbour getName]]
            if {$fence eq ""} {
              set touches_slice 1
            } else {
              lappend fences [$fence getName]
            }
          } elseif {[$neighbour getGroup] ne "NULL"} {
            lappend fences [[$neighbour getGroup] getName]
          } else {
            set free_neighbour 1
          }
        }
      }
      if {$touches_slice || [llength $fences] == 0} {
        continue
      }
      set counts [dict create]
      foreach name $fences {
        dict incr counts $name
      }
      set repeater [regexp {^(BUF|HB)} [$master getName]]
      if {[dict size $counts] == 1 && !($repeater && $free_neighbour)} {
        set fences [list [dict keys $counts]]
      } elseif {[$inst isPlaced]} {
        set fences [lsort -real -index 1 [lmap name [dict keys $counts] {
          list $name [fence_distance $inst [$block findGroup $name]]
        }]]
        if {[lindex $fences 0 1] > $reach} {
          continue
        }
      } else {
        continue
      }
      [$block findGroup [lindex $fences 0 0]] addInst $inst
      incr adopted
      set changed 1
    }
  }
  puts "free cells adopted by fences: $adopted"
}

# Every legalization in a step that sources this file gives new cells to
# their fences first, since the stock steps legalize right after building
# the tree and after each repair, with no hook in between.
if {[info commands legalize_placement] eq ""} {
  rename detailed_placement legalize_placement
  proc detailed_placement {args} {
    adopt_free_cells
    legalize_placement {*}$args
  }
}

adopt_free_cells
