# SETUP REPAIR BEFORE LEGALIZATION
# The stock flow repairs timing only after the clock tree. Placement timing is judged here, so setup
# is repaired on the global placement and the detailed placer then legalizes the changes.
estimate_parasitics -placement
repair_timing_helper -setup
