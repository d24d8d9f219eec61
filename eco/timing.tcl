source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

# functional mode, as sign-off reads it
foreach corner $::env(CORNERS) {
  puts [format "timing %s %s: setup %.1f ps, hold %.1f ps" $::env(TIMING_LABEL) $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -through [get_pins -hierarchical {u_copy_port.credits*/D}]
report_checks -path_delay min -corner fast -through [get_pins -hierarchical {u_copy_port.credits*/D}]
