# The constraints of one mode (VIEW_MODE_SDC) as the final layout resolves
# them at the slow corner, written out in plain SDC, so that the hand-off
# needs none of the files that the mode's own constraints source.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_SDC_OUT)
