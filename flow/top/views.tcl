# Timing view of the finished top at the one corner that CORNERS names, and
# its abstract, one session a corner as for the slice.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the functional constraints without their input drivers
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(TOP_VIEWS)/erc_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/erc_top.lef
}
