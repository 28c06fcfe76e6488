# Drain link revision on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. eco changes.tcl]

foreach name {ECO_SOURCE ECO_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_top: $name is not set"
  }
}
foreach input [list $::env(ECO_SOURCE)/6_final.odb $::env(ECO_SDC)] {
  if {![file exists $input]} {
    error "eco_top: no $input"
  }
}

read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Record every cell, and the clock cells apart
remove_fillers
eco_record_cells
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm getIoType] eq "OUTPUT"} {
      lappend clock_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
      break
    }
  }
}
puts "eco_top: [llength $clock_cells] cells drive clock nets"

# Layers and capacities as in the flow's global route
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Drain ports in the order of the L1 data cache: ready and valid, then address, data and mask bit by bit
set found {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match dr_* $name]} {
    regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
    lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
  }
}
set drain_ports [lmap entry [lsort -integer -index 1 [lsort -dictionary -index 0 $found]] {lindex $entry 2}]

# Note where each drain port and its cells are now
proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set port_cells {}
foreach name $drain_ports {
  set bterm [$block findBTerm $name]
  lassign [port_centre $bterm] old_x old_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {abs([$box xMin] - $old_x) + abs([$box yMin] - $old_y) < [ord::microns_to_dbu 10.0]} {
      lappend port_cells [list $name $inst]
    }
  }
}

# Move the drain ports to the east half of the south edge
# They fill the 38 um next to the south-east corner, from the corner westward, which is the stretch
# that they held on the east edge. The drain registers and the dr_ready tree sit within 15 um of
# that corner, so no wire grows by more than the turn round it.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set east_end [expr {$die_width - 2.0}]
set west_end [expr {$die_width - 40.0}]
set pitch [expr {($east_end - $west_end) / double([llength $drain_ports])}]
set index 0
foreach name $drain_ports {
  set layer [lindex {M5 M7} [expr {$index % 2}]]
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  set along [expr {$east_end - ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $along 0.1] -pin_size [list $width 0.2] -force_to_die_boundary
  incr index
}
puts "eco_top: [llength $drain_ports] drain ports moved to the south edge, [format %.3f $pitch] um apart"

# Connect each drain net again, so that incremental global route takes it up with its new pin
# A port that moves alone does not mark its net for global route.
foreach name $drain_ports {
  set net [[$block findBTerm $name] getNet]
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}

# Move the cells that sat by the old pins to the first row above the new ones
# These are the output buffers and the address bits' tie cells, placed for the pins. Cells further
# in, such as the hold buffer of dr_ready, stay where the drain logic needs them.
set core_bottom [[$block getCoreArea] yMin]
foreach entry $port_cells {
  lassign $entry name inst
  set pin_x [lindex [port_centre [$block findBTerm $name]] 0]
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $core_bottom
}
set port_cells [lmap entry $port_cells {lindex $entry 1}]
puts "eco_top: [llength $port_cells] port cells moved"
eco_legalize

# Collect the drain nets: the port nets and the nets behind the moved cells
set drain_nets [lmap name $drain_ports {[[$block findBTerm $name] getNet] getName}]
foreach inst $port_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend drain_nets [$net getName]
    }
  }
}
set drain_nets [lsort -unique $drain_nets]

# Hold every other net and cell, so that only the drain paths are buffered again
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {$inst ni $port_cells}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {[$net getName] ni $drain_nets}]
}

# Repair slew and capacitance on the drain paths
# Timing is left to sign-off. Each drain path starts or ends at a register next to the pins, so
# setup keeps a wide margin, and placement estimates put hold at -216 ps on the whole block (1,031
# endpoints, where extracted parasitics give +3.7 ps), so a hold repair here would chase them.
estimate_parasitics -placement
repair_design -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch false
}
foreach net [$block getNets] {
  $net setDoNotTouch false
}
eco_legalize

# The clock tree must come out as it went in
foreach entry $clock_cells {
  lassign $entry name master location
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    error "eco_top: clock cell $name was changed"
  }
}

# Leave the touched nets to the routing session
set nets [eco_changed_nets $drain_nets]
eco_destroy_wires $nets
global_route -end_incremental
eco_write_patch $nets
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
