# SETUP REPAIR
# The stock flow repairs timing only after the clock tree. Port paths here cross the die
# (results to the band, north-row results and operands across the south row), so setup is
# repaired once after placement and the cells legalized again. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 41 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
