# Outline and utilization

set utilization_target 48.0
set utilization_tolerance 3.0
set aspect_target 1.4
set aspect_tolerance 0.02

proc fail {reason} {
  puts "CHECK FAIL outline: $reason"
  exit 1
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc run_check {utilization_target utilization_tolerance aspect_target aspect_tolerance} {
  # Find the database
  if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
    fail "CHECK_DB names no database"
  }
  set database $::env(CHECK_DB)
  if {![file exists $database]} {
    fail "no database at $database"
  }
  puts "Reading $database"
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$database holds no block"
  }

  # Measure die and core
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$die_height <= 0 || $core_area <= 0} {
    fail "the database has no die or no rows"
  }
  set aspect [expr {$die_width / $die_height}]
  puts [format "Die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]
  puts [format "Core %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]

  # Sum cell, tap and macro areas
  # Fill and decap cells are left out, as they only take up space that placement left free.
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set counts [dict create cells 0 taps 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {![$master isCore]} {
      continue
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      set kind taps
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      continue
    } else {
      set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  foreach kind {cells taps macros} {
    puts [format "  %-6s %7d  %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "Utilization %.2f%% of the core" $utilization]

  # Judge both targets
  set problems {}
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend problems [format "utilization %.1f%% is outside %.0f%% +- %.0f" $utilization $utilization_target $utilization_tolerance]
  }
  if {abs($aspect - $aspect_target) > $aspect_tolerance + 1e-9} {
    lappend problems [format "die aspect %.3f is outside %.2f +- %.2f" $aspect $aspect_target $aspect_tolerance]
  }
  if {[llength $problems]} {
    fail [join $problems ", "]
  }
  puts [format "CHECK PASS outline: utilization %.1f%%, die aspect %.3f" $utilization $aspect]
}

if {[catch {run_check $utilization_target $utilization_tolerance $aspect_target $aspect_tolerance} message]} {
  fail $message
}
