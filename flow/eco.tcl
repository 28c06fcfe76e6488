# Timing ECO on the routed database
#
# Reads the routed database of the base variant with the parasitics that sign-off extracted, repairs
# hold and setup, legalizes the changed cells only, reroutes the nets whose pins changed, fills, and
# writes 6_1_fill.odb and 6_1_fill.sdc of the ECO variant. The flow's final report and GDS steps then
# run on that variant.
#
# Environment: ECO_SOURCE (results folder of the routed variant), ECO_SPEF (extracted parasitics,
# with {corner} for SS and FF), ECO_HOLD_MARGIN (ps), plus the flow's variables.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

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

read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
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

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before repair"

set block [ord::get_db_block]

# Cells before the repair: master and place of each
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Lock every cell, so that legalization moves only new and resized ones
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Layers and capacities as in the flow's global route
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The routed wires are longer than the global-route estimate where the router detoured, so slew
# limits come first, then setup, then hold, which must not undo setup.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Changed cells: new, resized, or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend changed $inst
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} {
    if {[lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }
}
puts "eco: [llength $changed] cells new, resized or moved"

# Remove the wires of every signal net on a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $nets] nets to route again"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

estimate_parasitics -global_routing
report_state "after repair, global-route estimates on the rerouted nets"
