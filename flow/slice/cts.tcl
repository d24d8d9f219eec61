# Port budgets count from the registers' mean clock arrival, which exists
# only now that the tree is built, so the constraints are read again before
# timing repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
read_sdc $::env(SLICE_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
