set block [ord::get_db_block]

# Each register file's two clock pins (25 fF each) get a buffer of their
# own, on the leaf net of the bank's register tree whose driver stands
# nearest. Only buffers of the bank's tap tree count: a leaf behind a clock
# gate would stop the file's clock with the gate. Hung on the leaf net itself, they slowed its registers by up to
# 300 ps.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set files [dict create]
foreach entry $::register_file_clocks {
  lassign $entry name term
  dict lappend files $name $term
}
dict for {name terms} $files {
  set inst [$block findInst $name]
  regexp {^u_bank([0-9])} [string map {\\ ""} $name] -> bank
  set group [$block findGroup bank$bank]
  lassign [[$inst findITerm [lindex $terms 0]] getAvgXY] found x y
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
      # only the bank's free-running tree, never a branch behind a clock gate
      if {![string match "*clock_tap_bank${bank}*" [[$driver getInst] getName]]} {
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
    error "no register tree net in [$group getName] for $name"
  }
  set buffer_name "clock_[string map {. _ \\ "" [ _ ] ""} $name]"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $group addInst $buffer
  set file_clock [odb::dbNet_create $block ${buffer_name}_out]
  $file_clock setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $file_clock
  foreach term $terms {
    [$inst findITerm $term] connect $file_clock
  }
}
global_connect
puts "clock tree: [dict size $files] register files on their banks' register trees"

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
