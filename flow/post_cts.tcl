# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(STB_SDC_FILE)

# Trim the delay buffers that overshoot
source [file join [file dirname [info script]] clock_trim.tcl]

# Restitch the scan chains along the clock leaves
# The chains were stitched by location before the tree existed, so most neighbours sat on different
# leaves and their scan inputs needed hold buffers.
source [file join [file dirname [info script]] scan_order.tcl]

# Upsize the drivers of slow clock nets
source [file join [file dirname [info script]] clock_slew.tcl]

# Free the hold delay cells
# Every port input needs about 36 ps of hold delay (-min 0 at the mean clock arrival). The platform bars
# the HB cells with every other small size, and one of them does the work of several buffers.
unset_dont_use [get_lib_cells */HB*]

repair_timing_helper
detailed_placement
check_placement -verbose
