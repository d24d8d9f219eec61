# Setup repair at placement, so the placed design shows the paths that the
# clock tree step starts from. New cells join their fences before they are
# legalized.
estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [info script]] regions.tcl]
detailed_placement
estimate_parasitics -placement
