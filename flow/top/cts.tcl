set block [ord::get_db_block]

# Each register file clock pin joins the leaf net of its bank's register
# tree whose driver stands nearest to it.
foreach entry $::register_file_clocks {
  lassign $entry name term
  set inst [$block findInst $name]
  regexp {^u_bank([0-9])} [string map {\\ ""} $name] -> bank
  set group [$block findGroup bank$bank]
  lassign [[$inst findITerm $term] getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach member [$group getInsts] {
    set clock [$member findITerm CLK]
    if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no register tree net in [$group getName] for $name/$term"
  }
  [$inst findITerm $term] connect $best
}
puts "clock tree: [llength $::register_file_clocks] register file clock pins on their banks' register trees"

# Port budgets count from the registers' mean clock arrival, which exists
# only now that the tree is built, so the constraints are read again before
# timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
