# Placed size by origin

if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  puts "placed_size: CHECK_DB names no database"
  exit 1
}
puts "placed_size: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Name each cell by the step that made it
# The flow's steps name their cells by these prefixes, and synthesis leaves the rest.
set classes {
  clock_tree   {^\\?(clkbuf|clkload|clock_pad|delaybuf)}
  hold         {^hold[0-9]}
  repair       {^(place|load_slew|wire|rebuffer)[0-9]}
  port_buffer  {^(input|output)[0-9]}
  scan_buffer  {^scan_(in|out)_[0-9]+_buffer$}
}
set class_order {logic flop scan_flop clock_gate tie port_buffer scan_buffer repair hold clock_tree}
set counts [dict create]
set areas [dict create]
foreach class $class_order {
  dict set counts $class 0
  dict set areas $class 0.0
}
set tree_units [dict create]
set macros 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    incr skipped
    continue
  }
  set name [$inst getName]
  set class ""
  foreach {candidate pattern} $classes {
    if {[regexp $pattern $name]} {
      set class $candidate
      break
    }
  }
  if {$class eq ""} {
    switch -glob $master_name {
      TIE*    { set class tie }
      ICG*    { set class clock_gate }
      SDF*    { set class scan_flop }
      DFF*    { set class flop }
      default { set class logic }
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]

  # Credit each tree cell to the unit whose gated clock it drives
  if {$class eq "clock_tree"} {
    if {[string match clkload* $name]} {
      set unit dummy_load
    } elseif {![regexp {(u_[a-z_]+)} $name -> unit]} {
      set unit root
    }
    dict incr tree_units $unit
  }
}

# Report the table
puts [format "%-12s %8s %10s" class cells area_um2]
set total 0
set total_area 0.0
foreach class $class_order {
  set count [dict get $counts $class]
  set area [dict get $areas $class]
  puts [format "%-12s %8d %10.1f" $class $count $area]
  incr total $count
  set total_area [expr {$total_area + $area}]
}
puts [format "%-12s %8d %10.1f" total $total $total_area]
puts "placed_size: $macros macros, $skipped fill, decap and tap cells left out"
puts "placed_size: clock tree cells by unit"
foreach unit [lsort [dict keys $tree_units]] {
  puts [format "  %-18s %6d" $unit [dict get $tree_units $unit]]
}
