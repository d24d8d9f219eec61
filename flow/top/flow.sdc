# The layout flow times the test controls, which each mode holds by case
# analysis, so that the scan enable gets a buffer tree and the shift paths
# get hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]
