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

# Split the long clock leaves
# In run r12 the clock pins over 60 ps at TT after extraction all sat on leaves whose sinks span 56
# to 107 um, where upsizing cannot help. Every leaf that spans more than 50 um in x or y is cut into
# parts of at most 35 um, each driven by a BUFx8 on the same parent net, so that the tree keeps its
# number of stages; the upsizing below then sizes the parts (runs/r13_rebuild_and_tree_split.rst).
source [file join [file dirname [info script]] .. eco clock_split.tcl]
clock_split_wide_leaves 50 35 BUFx8_ASAP7_75t_SL

# Upsize the drivers of slow clock nets
source [file join [file dirname [info script]] clock_slew.tcl]

# Free the hold delay cells
# Every port input needs about 36 ps of hold delay (-min 0 at the mean clock arrival). The platform bars
# the HB cells with every other small size, and one of them does the work of several buffers.
unset_dont_use [get_lib_cells */HB*]

repair_timing_helper
detailed_placement
check_placement -verbose
