# Timing repair after the clock tree

# Read the level's constraints again with the tree built, so that port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
