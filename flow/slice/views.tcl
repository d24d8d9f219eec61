# Timing view of the finished slice at the one corner that CORNERS names,
# its abstract, and its parasitics at that corner. Each corner gets a
# session of its own: with several loaded, every view takes the slow
# corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The functional constraints without their input drivers, since a timing
# view would count the clock pin's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(SLICE_VIEW_SDC)

# the top's tree supplies the latency up to the slice's clock pins
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
foreach clock {clk ring_clk} {
  puts [format "arrival %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
write_timing_model -scene $corner $::env(SLICE_VIEWS)/erc_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/erc_slice.lef
}

# The extraction comes last, so that the timing view above stays the one
# that the top's layout read, which rests on the flow's own extraction.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SLICE_VIEWS)/erc_slice_$corner.spef
