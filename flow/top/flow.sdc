# The layout flow times the test controls, which each mode holds by case
# analysis, so that the scan enable gets a buffer tree and the shift paths
# get hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]

# test_mode is held constant in both modes, so no path starts at it. Left
# open, its paths were the worst of the layout (523 ps short) and took the
# setup repair's effort first.
set_false_path -from [get_ports test_mode]
