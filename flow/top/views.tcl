# Timing view of the finished top at the one corner that CORNERS names, its
# abstract, and its parasitics at that corner, one session a corner as for
# the slice.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# the functional constraints without their input drivers
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)

set corner $::env(CORNERS)
foreach clock {clk ring_clk} {
  puts [format "arrival %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
write_timing_model -scene $corner $::env(TOP_VIEWS)/erc_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/erc_top.lef
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_VIEWS)/erc_top_$corner.spef
