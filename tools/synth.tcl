lassign $argv level out threads rtl_dir
if {$threads eq ""} {
  set threads 4
}
if {$rtl_dir eq ""} {
  set rtl_dir rtl
}
if {$level ni {erc_slice erc_top}} {
  error "level must be erc_slice or erc_top, not '$level'"
}
file mkdir $out
set_thread_count $threads

# libraries at the slow corner: LVT first, SLVT allowed, macros last
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x64.lib]
if {$level eq "erc_top"} {
  lappend macro_libs $lib_dir/fakeregfile_128x64.lib
}

# Besides the platform's barred cells: DFFHQx4 and DFFLQx4 have no scan
# twin, and scan flops and clock gates come only from layout and the RTL.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
read_liberty -dont_use $barred {*}$cell_libs {*}$macro_libs

# registers stay as the RTL names them, and hold their true value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources [concat [lsort [glob $rtl_dir/lib/*.sv]] [lsort [glob $rtl_dir/slice/*.sv]]]
if {$level eq "erc_top"} {
  set sources [concat $sources [lsort [glob $rtl_dir/top/*.sv]]]
  read_rtl -blackbox erc_slice
  # the banks keep their module, so the layout finds every cell of a bank
  # by its instance path and fences it into the bank's region
  set_keep_hierarchy -in_place erc_bank
}
read_rtl -top $level {*}$sources

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# instantiated clock gates stay as written
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$level.v

# SLVT share, held to a quarter of the cells
set total 0
set fast 0
set flops 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  incr total
  if {[string match *_SL $ref]} {
    incr fast
  }
  if {[string match DFF* $ref]} {
    incr flops
  }
}
set share [expr {$total ? 100.0 * $fast / $total : 0.0}]
puts [format "synthesis: %s, %d cells, %d registers, %d SLVT (%.1f%%), worst slack %.0f ps before buffering" \
  $level $total $flops $fast $share [worst_slack -max]]
if {$share > 25.0} {
  error [format "SLVT cells are %.1f%% of the netlist, above 25%%" $share]
}
