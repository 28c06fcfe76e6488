# SLVT share of standard cells

set limit_pct 25.0

proc fail {reason} {
  puts "CHECK FAIL slvt_share: $reason"
  exit 1
}

proc run_check {limit_pct} {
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

  # Count cells by threshold voltage
  # Fill, decap and tap cells are left out because they switch nothing. Macros are left out too.
  puts "Counting standard cells by threshold voltage"
  set counts [dict create L 0 R 0 SL 0]
  set areas [dict create L 0.0 R 0.0 SL 0.0]
  set skipped 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isCore]} {
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      incr skipped
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr unknown $name
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
  }
  if {[dict size $unknown]} {
    fail "cells of no known threshold flavour: [dict keys $unknown]"
  }

  # Report the mix
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$total == 0} {
    fail "no standard cells in $database"
  }
  set total_area [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]
  puts "  fill, decap and tap cells left out: $skipped"
  foreach flavour {L R SL} {
    puts [format "  %-3s %7d cells %5.1f%%   %9.1f um2 %5.1f%%" $flavour [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
      [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
  }

  # Judge the share by count
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set summary [format "%d of %d cells are SLVT, %.1f%% (limit %.0f%%)" [dict get $counts SL] $total $share $limit_pct]
  if {$share > $limit_pct} {
    fail $summary
  }
  puts "CHECK PASS slvt_share: $summary"
}

if {[catch {run_check $limit_pct} message]} {
  fail $message
}
