# Store buffer, function mode

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macro has a typical view only, so its delays take 10% either way and its setup checks 10% more.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -cell_check -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Reference points
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Load pipes, west edge
set load_inputs [get_ports -filter "direction == input" {ld0_* ld1_* lpa0_* lpa1_*}]
set load_outputs [get_ports -filter "direction == output" {ld0_* ld1_* lpa0_* lpa1_*}]
set_input_delay {*}$core_clock -max 530 $load_inputs
set_input_delay {*}$core_clock -min 0 $load_inputs
set_output_delay {*}$core_clock -max 470 $load_outputs
set_output_delay {*}$core_clock -min 0 $load_outputs

# Store pipes, north edge
set store_inputs [get_ports -filter "direction == input" {sa0_* sa1_* spa0_* spa1_* sd0_* sd1_*}]
set store_outputs [get_ports -filter "direction == output" {sa0_* sa1_* spa0_* spa1_* sd0_* sd1_*}]
set_input_delay {*}$core_clock -max 470 $store_inputs
set_input_delay {*}$core_clock -min 0 $store_inputs
set_output_delay {*}$core_clock -max 470 $store_outputs
set_output_delay {*}$core_clock -min 0 $store_outputs

# Reorder buffer, north edge
set rob_inputs [get_ports -filter "direction == input" rob_*]
set rob_outputs [get_ports -filter "direction == output" rob_*]
set_input_delay {*}$core_clock -max 590 $rob_inputs
set_input_delay {*}$core_clock -min 0 $rob_inputs
set_output_delay {*}$core_clock -max 590 $rob_outputs
set_output_delay {*}$core_clock -min 0 $rob_outputs

# Drain link, east edge
# dr_ready is the one input that reaches logic before a register: it loads the drain output registers.
set drain_inputs [get_ports -filter "direction == input" dr_*]
set drain_outputs [get_ports -filter "direction == output" dr_*]
set_input_delay {*}$core_clock -max 470 $drain_inputs
set_input_delay {*}$core_clock -min 0 $drain_inputs
set_output_delay {*}$core_clock -max 470 $drain_outputs
set_output_delay {*}$core_clock -min 0 $drain_outputs

# Ring, south edge
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_node_id* ring_out_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan, south edge
# Chains 0 to 7 shift on the core clock and chain 8 on the ring clock. Scan enable gets no delay:
# it is constant in both modes of sign-off, and a budget here would only make the flow race its
# tree of some 10,000 loads against the core clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 590 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 590 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Resets
# Each reset is asynchronous and meets only a two-flop synchronizer, so its wire is bounded to one core period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Every word that crosses is held while its request toggle passes two synchronizer flops, so one core period bounds the skew between its bits.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
