--- a/constraints/stb_func.sdc
+++ b/constraints/stb_func.sdc
@@ -24,10 +24,14 @@
 set ring_clock [at_mean_arrival ring_clk]
 
 # Load pipes, west edge
-set load_inputs [get_ports -filter "direction == input" {ld0_* ld1_* lpa0_* lpa1_*}]
+# The physical address comes 640 ps after the clock, behind the longer TLB match path of the revision.
+set lookup_inputs [get_ports -filter "direction == input" {ld0_* ld1_*}]
+set check_inputs [get_ports -filter "direction == input" {lpa0_* lpa1_*}]
 set load_outputs [get_ports -filter "direction == output" {ld0_* ld1_* lpa0_* lpa1_*}]
-set_input_delay {*}$core_clock -max 530 $load_inputs
-set_input_delay {*}$core_clock -min 0 $load_inputs
+set_input_delay {*}$core_clock -max 530 $lookup_inputs
+set_input_delay {*}$core_clock -min 0 $lookup_inputs
+set_input_delay {*}$core_clock -max 640 $check_inputs
+set_input_delay {*}$core_clock -min 0 $check_inputs
 set_output_delay {*}$core_clock -max 470 $load_outputs
 set_output_delay {*}$core_clock -min 0 $load_outputs
 
@@ -47,13 +51,14 @@
 set_output_delay {*}$core_clock -max 590 $rob_outputs
 set_output_delay {*}$core_clock -min 0 $rob_outputs
 
-# Drain link, east edge
+# Drain link, east half of the south edge
 # dr_ready is the one input that reaches logic before a register: it loads the drain output registers.
+# The revised L1 floorplan leaves the outputs 590 ps after the clock.
 set drain_inputs [get_ports -filter "direction == input" dr_*]
 set drain_outputs [get_ports -filter "direction == output" dr_*]
 set_input_delay {*}$core_clock -max 470 $drain_inputs
 set_input_delay {*}$core_clock -min 0 $drain_inputs
-set_output_delay {*}$core_clock -max 470 $drain_outputs
+set_output_delay {*}$core_clock -max 590 $drain_outputs
 set_output_delay {*}$core_clock -min 0 $drain_outputs
 
 # Ring, south edge
--- a/constraints/stb_shift.sdc
+++ b/constraints/stb_shift.sdc
@@ -43,7 +43,7 @@
 # They take the widest budget of the function mode, so that paths that stay live while shifting are bounded.
 set core_inputs [get_ports -filter "direction == input" {ld0_* ld1_* lpa0_* lpa1_* sa0_* sa1_* spa0_* spa1_* sd0_* sd1_* rob_* dr_*}]
 set core_outputs [get_ports -filter "direction == output" {ld0_* ld1_* lpa0_* lpa1_* sa0_* sa1_* spa0_* spa1_* sd0_* sd1_* rob_* dr_*}]
-set_input_delay {*}$core_clock -max 590 $core_inputs
+set_input_delay {*}$core_clock -max 640 $core_inputs
 set_input_delay {*}$core_clock -min 0 $core_inputs
 set_output_delay {*}$core_clock -max 590 $core_outputs
 set_output_delay {*}$core_clock -min 0 $core_outputs
