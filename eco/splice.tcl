# New wiring of the changed nets into the patched database

read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] wiring.tcl]
set lists [lsort -dictionary [glob -nocomplain $::env(RESULTS_DIR)/6_0_eco_nets_*.txt]]
foreach list $lists {
  source [string map {_nets_ _wires_ .txt .tcl} $list]
}

# Every changed net must have its wiring back
set names {}
foreach list $lists {
  set channel [open $list r]
  lappend names {*}[split [string trim [read $channel]] "\n"]
  close $channel
}
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets have no wiring: [lrange $unrouted 0 9]"
}
puts "eco: wiring of [llength $names] nets spliced into the patched database"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
