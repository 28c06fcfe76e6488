# Hold by class: an analysis of one mode at one corner, not a check
#
# Lists the worst hold path to every endpoint under +12 ps and counts them in bands (under +6,
# +6 to +10, +10 to +12 ps) by the class of the path: from an input port, by port group, or from a
# register or macro, by the kind of the endpoint. It reads the corner's Liberty, the database,
# the mode's constraint files and the corner's extraction, with the derates and uncertainties of
# the constraints. Run: make hold-classes VARIANT=... SIGNOFF_OUT=... (sign-off's output folder).
# Each mode and corner takes a session of its own.

foreach name {CHECK_DB CHECK_SPEF HOLD_MODE HOLD_CORNER HOLD_SDC_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold_classes: $name is not set"
    exit 1
  }
}
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set sdc_dir $::env(HOLD_SDC_DIR)
suppress_message STA 1212

# The Liberty set of sign-off's timing step for this mode and corner (HOLD_STA_TCL, its sta.tcl),
# which carries sign-off's copies of the register Liberty: the kit's own clock-gate arcs have
# conditions on scan enable, which hide the gated registers' hold checks in shift mode
if {![info exists ::env(HOLD_STA_TCL)] || ![file exists $::env(HOLD_STA_TCL)]} {
  puts "hold_classes: no sign-off timing script (HOLD_STA_TCL)"
  exit 1
}
set handle [open $::env(HOLD_STA_TCL)]
set script [read $handle]
close $handle
if {![regexp {set ::so::libs (\[list [^\n]*\])} $script - libraries]} {
  puts "hold_classes: no Liberty list in $::env(HOLD_STA_TCL)"
  exit 1
}
foreach file [subst $libraries] {
  if {![file exists $file]} {
    puts "hold_classes: no Liberty $file"
    exit 1
  }
  read_liberty $file
}

if {![file exists $::env(CHECK_DB)]} {
  puts "hold_classes: no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
# The extraction comes before the constraints, as in sign-off: the port budgets count from a
# reference pin that the constraints choose on the clock arrivals of the session
set spef [string map [list "{corner}" $corner] $::env(CHECK_SPEF)]
if {![file exists $spef]} {
  puts "hold_classes: no parasitics $spef"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
switch $mode {
  func {set sdc_files [list $sdc_dir/stb_func.sdc [file dirname [info script]]/../constraints/stb_func_case.sdc]}
  shift {set sdc_files [list $sdc_dir/stb_shift.sdc]}
  default {
    puts "hold_classes: unknown mode $mode"
    exit 1
  }
}
foreach file $sdc_files {
  if {![file exists $file]} {
    puts "hold_classes: no constraints $file"
    exit 1
  }
  read_sdc $file
}
set_propagated_clock [all_clocks]

proc port_group {name} {
  regsub {\[.*$} $name {} name
  if {[regexp {^(ld[01]|lpa[01]|sa[01]|spa[01]|sd[01]|rob|dr|ring|scan)_} $name - group]} {
    return "${group}_*"
  }
  return $name
}

set paths [find_timing_paths -path_delay min -endpoint_path_count 1 -group_path_count 100000 -slack_max 12]
array set count {}
set classes {}
set rows {}
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  if {[llength [get_ports -quiet $startpoint]]} {
    set class "input [port_group $startpoint]"
  } else {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $endpoint]]
    if {[llength $cell] && [get_property $cell ref_name] eq "fakeregfile_32x46"} {
      set class "register to macro pin"
    } elseif {[llength [get_ports -quiet $endpoint]]} {
      set class "register to output port"
    } else {
      set class "register to register"
    }
  }
  if {$slack < 6} {
    set band 0
  } elseif {$slack < 10} {
    set band 1
  } else {
    set band 2
  }
  if {[lsearch -exact $classes $class] < 0} {
    lappend classes $class
    set count($class) {0 0 0}
  }
  lset count($class) $band [expr {[lindex $count($class) $band] + 1}]
  lappend rows [list $slack $endpoint $startpoint]
}

puts "hold_classes: $mode at $corner on [file tail $::env(CHECK_DB)] and [file tail $spef]"
report_worst_slack -min -digits 1
puts [format "%-28s %8s %8s %8s" "class" "<+6" "+6..+10" "+10..+12"]
set totals {0 0 0}
foreach class [lsort $classes] {
  puts [format "%-28s %8d %8d %8d" $class {*}$count($class)]
  foreach band {0 1 2} {
    lset totals $band [expr {[lindex $totals $band] + [lindex $count($class) $band]}]
  }
}
puts [format "%-28s %8d %8d %8d" "all" {*}$totals]
puts "hold_classes: endpoints under +12 ps, worst first"
foreach row [lsort -real -index 0 $rows] {
  puts [format "%+7.1f  %s  from %s" {*}$row]
}

# The worst input paths in full, with the clock path to their first register expanded, and the
# distance from the port's pin to that register, for the record of why their hold is short
set block [ord::get_db_block]
set shown 0
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack endpoint startpoint
  if {![llength [get_ports -quiet $startpoint]] || $shown >= 3} {
    continue
  }
  incr shown
  set bterm [sta::sta_to_db_port [get_ports $startpoint]]
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint]]]
  if {$bterm eq "NULL" || $bterm eq "" || $inst eq "NULL" || $inst eq ""} {
    puts "hold_classes: no pin or instance for $startpoint to $endpoint"
    exit 1
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set inst_box [$inst getBBox]
  set inst_x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2.0}]
  set inst_y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2.0}]
  set unit [$block getDbUnitsPerMicron]
  puts [format "hold_classes: input path %s to %s: pin at (%.1f, %.1f) um, register at (%.1f, %.1f) um, %.1f um apart" \
    $startpoint $endpoint [expr {$pin_x / $unit}] [expr {$pin_y / $unit}] [expr {$inst_x / $unit}] \
    [expr {$inst_y / $unit}] [expr {(abs($pin_x - $inst_x) + abs($pin_y - $inst_y)) / $unit}]]
  report_checks -path_delay min -from [get_ports $startpoint] -to [get_pins $endpoint] \
    -format full_clock_expanded -fields {capacitance slew} -digits 1
}

# Endpoints that a hold repair lengthened (HOLD_ENDPOINTS, a file with one pin name a line):
# their worst hold and setup slack at this corner, so that setup at SS is read on every one
if {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""} {
  if {![file exists $::env(HOLD_ENDPOINTS)]} {
    puts "hold_classes: no endpoint list $::env(HOLD_ENDPOINTS)"
    exit 1
  }
  set handle [open $::env(HOLD_ENDPOINTS)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  puts "hold_classes: [llength $names] listed endpoints, hold and setup slack in ps, worst setup first"
  set listed {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "hold_classes: no pin $name"
      exit 1
    }
    # A path found is freed by the next search, so its figures are read at once
    set setup [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {$setup eq ""} {
      puts "hold_classes: no timed setup path to $name"
      exit 1
    }
    set setup_slack [get_property $setup slack]
    set setup_start [get_full_name [get_property $setup startpoint]]
    set hold [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$hold eq ""} {
      puts "hold_classes: no timed hold path to $name"
      exit 1
    }
    lappend listed [list $setup_slack [get_property $hold slack] $name $setup_start]
  }
  foreach row [lsort -real -index 0 $listed] {
    puts [format "listed: setup %+7.1f  hold %+7.1f  %s  (setup from %s)" {*}$row]
  }
}
