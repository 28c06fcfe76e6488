# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(STB_SDC_FILE)

repair_timing_helper
detailed_placement
check_placement -verbose
