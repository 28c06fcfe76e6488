# Store buffer, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan enable high, so that every flop shifts and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
# Chains 0 to 7 shift on the core clock and chain 8 on the ring clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Functional ports
# They take the widest budget of the function mode, so that paths that stay live while shifting are bounded.
set core_inputs [get_ports -filter "direction == input" {ld0_* ld1_* lpa0_* lpa1_* sa0_* sa1_* spa0_* spa1_* sd0_* sd1_* rob_* dr_*}]
set core_outputs [get_ports -filter "direction == output" {ld0_* ld1_* lpa0_* lpa1_* sa0_* sa1_* spa0_* spa1_* sd0_* sd1_* rob_* dr_*}]
set_input_delay {*}$core_clock -max 590 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 590 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_node_id* ring_out_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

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
