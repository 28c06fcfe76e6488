# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. eco changes.tcl]

foreach name {ECO_SOURCE ECO_SPEF ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
foreach input [list $::env(ECO_SOURCE)/6_final.odb $::env(ECO_SOURCE)/6_final.sdc] {
  if {![file exists $input]} {
    error "eco: no $input"
  }
}

# The hold class times the layout as sign-off does: the extraction first, then the project's
# function-mode constraints, so that the port budgets' reference pins are chosen on the extracted
# clock arrivals and the on-chip-variation derates apply. The flow's written constraints
# (6_final.sdc) carry neither: write_sdc leaves the derates out, and their reference pins were
# chosen on the tree step's estimates. On the clock class's result of run r17 they read hold at
# the fast corner 9 to 22 ps better than sign-off on its worst endpoints (+24.0 against +2.0 ps on
# ld1_vaddr[15], +20.2 against +5.9 ps on bank 2's page macro write data), and setup at SS +84.3
# against +21.1 ps; with the constraints read after the extraction, the same session gives
# sign-off's figures (+2.0, +5.9 and +21.1 ps). Scan enable stays free, as in the flow, so that
# shift paths get the same repair.
set eco_hold [expr {[info exists ::env(ECO_MOVES)] && $::env(ECO_MOVES) eq "hold"}]
read_db $::env(ECO_SOURCE)/6_final.odb
if {!$eco_hold} {
  read_sdc $::env(ECO_SOURCE)/6_final.sdc
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# The slow corner takes SS parasitics and the fast corner FF parasitics
foreach {flow_corner corner} {slow SS fast FF} {
  set spef [string map [list "{corner}" $corner] $::env(ECO_SPEF)]
  if {![file exists $spef]} {
    error "eco: no parasitics at $spef"
  }
  read_spef -corner $flow_corner $spef
}
if {$eco_hold} {
  set ::clock_tree_built 1
  read_sdc $::env(STB_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before repair"

# Record every cell, and the nets without a wire, before the repair
remove_fillers
eco_record_cells
set eco_unrouted_before [eco_unrouted_nets]

# Layers and capacities as in the flow's global route
# In clock mode the clock nets that it routes again take ECO_CLOCK_LAYERS: the same repeater on r14
# gave the drain's read clock a wire of 10.8 ps where global route laid its long run on M6, and
# 29.0 ps where it took M4 and M5 (trials T1 and T3 of run r15). Global route applies the range only
# to clock nets that drive no register clock pin, and in run r15 it still laid the drain read
# clock's own net on M4 and M5 (29.0 ps again), while the repeaters' nets and the lookup clock's
# nets took M6 and M7; the cause was not found.
if {[info exists ::env(ECO_MOVES)] && $::env(ECO_MOVES) eq "clock"} {
  set_routing_layers -clock $::env(ECO_CLOCK_LAYERS)
} else {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The routed wires are longer than the global-route estimate where the router detoured, so slew
# limits come first, then setup, then hold, which must not undo setup.
# With ECO_MOVES = vt, setup is repaired by threshold-voltage swaps alone, which keep every pin in
# place, so that no wire is routed again and only the GDS is written anew.
# With ECO_MOVES = hold, buffers on the data side lift hold at the fast corner to ECO_HOLD_MARGIN ps
# (eco/hold.tcl); it runs on the clock class's result and sign-off's extraction of it.
# With ECO_MOVES = clock, slow clock leaves are split (eco/clock_split.tcl), the far loads of the
# nets that make sinks late get repeaters (eco/clock_skew.tcl), and nothing else changes; their nets,
# and the parent nets that take the copies, are routed again. Both are chosen on the extraction
# before either edits the tree, and the late sinks are found as the own skew check finds them:
# without derates, which this mode does not put back, since it repairs no data path.
global_route -start_incremental
set clock_nets {}
if {[info exists ::env(ECO_MOVES)] && $::env(ECO_MOVES) eq "clock"} {
  foreach name {ECO_CLOCK_SLEW ECO_CLOCK_SPAN ECO_CLOCK_SKEW ECO_CLOCK_WIRE ECO_CLOCK_LAYERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "eco: $name is not set"
    }
  }
  source [file join [file dirname [info script]] .. eco clock_split.tcl]
  source [file join [file dirname [info script]] .. eco clock_skew.tcl]
  unset_timing_derate
  set late [eco_late_clock_branches $::env(ECO_CLOCK_SKEW) $::env(ECO_CLOCK_WIRE) \
    [eco_slow_leaf_nets $::env(ECO_CLOCK_SLEW)]]
  set clock_nets [eco_split_clock_leaves $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_SPAN)]
  foreach name $late {
    lappend clock_nets {*}[eco_repeat_clock_branch $name $::env(ECO_CLOCK_SPAN)]
  }
  puts "eco: [llength $late] clock nets with far loads given repeaters"
} elseif {[info exists ::env(ECO_MOVES)] && $::env(ECO_MOVES) eq "hold"} {
  source [file join [file dirname [info script]] .. eco hold.tcl]
  eco_repair_hold $::env(ECO_HOLD_MARGIN)
} elseif {[info exists ::env(ECO_MOVES)] && $::env(ECO_MOVES) eq "vt"} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp -verbose
} else {
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Legalize the new and resized cells, and leave their nets to the routing session
eco_legalize
set nets [eco_changed_nets $clock_nets]
set nets [lsort -unique [concat $nets [eco_lost_wires $eco_unrouted_before $nets]]]
eco_destroy_wires $nets
global_route -end_incremental
eco_write_patch $nets
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

estimate_parasitics -global_routing
report_state "after repair, on global-route estimates of every net, not on the extraction"
