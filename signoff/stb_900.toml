# Rhyolite-STB store buffer, level stb, 900 MHz speed grade

include = "signoff/stb_900.limits.toml"
design = "design_900.json"

# The closure ECO's final database (make eco-900) by default; the routed base before it is judged with
# -D variant=base, and an earlier stage's netlist with -D variant=base -D stage=5_1_grt
[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/stb_900/results/asap7/stb/base/1_2_yosys.v"
odb = "build/stb_900/results/asap7/stb/$variant/$stage.odb"
gds = "build/stb_900/results/asap7/stb/$variant/6_final.gds"

# The speed grade's constraints are constraints/stb_900.patch applied to a copy (make speed-constraints).
# The flow times scan enable free; sign-off holds it low in function mode
[[mode]]
name = "func"
sdc = ["build/stb_900/constraints/stb_func.sdc", "constraints/stb_func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stb_shift.sdc"]

# The kit's model of the register file has other ports, so the project's own stands in
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.sv"]

# Every input is driven like the output stage of a neighbour's register, and every output
# drives about 20 um of wire and the neighbour's input pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan ports in function mode, where scan enable holds them idle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# While shifting, every port keeps at least the widest budget of the function mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by two flops into its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the synchronizers stay off the scan chains, so shifting leaves them as in function mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request_toggle", "u_handshake.acknowledge"]
reason = "the handshake toggles between the ring and core sides, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.config_hold"]
reason = "ring configuration, held while the request toggle crosses and taken on its edge"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.forward_corrected_hold", "u_handshake.forward_uncorrectable_hold", "u_handshake.drain_corrected_hold", "u_handshake.drain_uncorrectable_hold", "u_handshake.page_parity_hold", "u_handshake.store_dropped_hold", "u_handshake.occupancy_hold"]
reason = "core counts and occupancy, held while the acknowledge crosses and taken when the round trip ends"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after placement"

[[allow]]
what = "constant_output"
names = ["dr_addr[0]", "dr_addr[1]", "dr_addr[2]"]
reason = "the drain link carries doubleword addresses, so the interface fixes bits 2 to 0 at zero"

# Hold margin for the chip's flat timing, the project's own target from release 1.1 on (not a
# limit of the specification): flat timing of a chip in this kit has read hold inside a block 4 to
# 6 ps worse than the block timed alone, so the worst hold slack of every mode and corner, with
# the specification's 8 ps hold uncertainty inside it, stays at 6 ps or more
[[goal]]
figure = "hold_slack_ns"
min = 0.006
