# Rhyolite-STB store buffer, drain link revision: the specification's budgets for the revision

kind = "block"
kit = "asap7"

# Drain link to the L1 data cache, east half of the south edge: outputs 590 ps
[[timing.port]]
name = ["dr_*"]
modes = ["func"]
output_ns = [0.0, 0.59]

# Load physical address behind the longer TLB match path: inputs 640 ps
[[timing.port]]
name = ["lpa0_*", "lpa1_*"]
modes = ["func"]
input_ns = [0.0, 0.64]

# At most 2% of the placed cells added or moved
[[goal]]
figure = "disturbed_cells_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 2.0
