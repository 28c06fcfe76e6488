# Rhyolite-STB store buffer, level stb, 900 MHz speed grade: the specification's limits

kind = "block"
kit = "asap7"

# Planned size is about 48,000 placed cells; this is a ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each two-port 32x46 macro is budgeted at 1.0 mW for the static IR-drop analysis
[power.macro_mw]
fakeregfile_32x46 = 1.0

# Setup at SS 0.63 V 100 C, hold also at FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Core clock, 900 MHz speed grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Ring clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.008, 0.035]

# Port budgets stay in ps as at 850 MHz, since the neighbours' launch and
# capture times do not change with this block's clock

# Load pipes, west edge: address inputs 530 ps, forward data and squash outputs 470 ps
[[timing.port]]
name = ["ld0_*", "ld1_*", "lpa0_*", "lpa1_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.47]

# Store-address, store-physical-address and store-data pipes, north edge
[[timing.port]]
name = ["sa0_*", "sa1_*", "spa0_*", "spa1_*", "sd0_*", "sd1_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Commit, flush and fence from the reorder buffer, north edge
[[timing.port]]
name = ["rob_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# Drain link to the L1 data cache, east edge
[[timing.port]]
name = ["dr_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Register ring node, south edge, on the ring clock
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput of the sustained workload run
[[goal]]
figure = "bench_store_writes_per_cycle"
min = 2.0

[[goal]]
figure = "bench_load_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_drains_per_cycle"
min = 1.0

# Footprint of the 850 MHz block, kept by the speed grade: 188.6 x 134.7 um die,
# 48% utilization at 1.4:1
[[goal]]
figure = "die_area_um2"
max = 25420.0
