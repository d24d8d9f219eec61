# Setup repair at placement, so the placed design shows the paths that the
# clock tree step starts from.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
