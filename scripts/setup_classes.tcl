# Setup by path class

foreach name {CHECK_DB CHECK_SPEF SETUP_MODE SETUP_CORNER SETUP_SDC_DIR SETUP_STA_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "setup_classes: $name is not set"
    exit 1
  }
}
set corner $::env(SETUP_CORNER)
set mode $::env(SETUP_MODE)
set sdc_dir $::env(SETUP_SDC_DIR)
suppress_message STA 1212

# Liberty of sign-off's timing step
# Sign-off's set carries its own copies of the register Liberty, since the kit's clock-gate arcs
# have conditions on scan enable, so the list is read from that step's sta.tcl.
if {![file exists $::env(SETUP_STA_TCL)]} {
  puts "setup_classes: no sign-off timing script $::env(SETUP_STA_TCL)"
  exit 1
}
set handle [open $::env(SETUP_STA_TCL)]
set script [read $handle]
close $handle
if {![regexp {set ::so::libs (\[list [^\n]*\])} $script - libraries]} {
  puts "setup_classes: no Liberty list in $::env(SETUP_STA_TCL)"
  exit 1
}
puts "setup_classes: reading [llength [subst $libraries]] Liberty files"
foreach file [subst $libraries] {
  if {![file exists $file]} {
    puts "setup_classes: no Liberty $file"
    exit 1
  }
  read_liberty $file
}

if {![file exists $::env(CHECK_DB)]} {
  puts "setup_classes: no database $::env(CHECK_DB)"
  exit 1
}
puts "setup_classes: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)

# The extraction comes before the constraints, as in sign-off: the port budgets count from a
# reference pin that the constraints choose on the clock arrivals of the session
set spef [string map [list "{corner}" $corner] $::env(CHECK_SPEF)]
if {![file exists $spef]} {
  puts "setup_classes: no parasitics $spef"
  exit 1
}
puts "setup_classes: reading $spef"
read_spef $spef
set ::clock_tree_built 1
switch $mode {
  func {set sdc_files [list $sdc_dir/stb_func.sdc [file dirname [info script]]/../constraints/stb_func_case.sdc]}
  shift {set sdc_files [list $sdc_dir/stb_shift.sdc]}
  default {
    puts "setup_classes: unknown mode $mode"
    exit 1
  }
}
foreach file $sdc_files {
  if {![file exists $file]} {
    puts "setup_classes: no constraints $file"
    exit 1
  }
  puts "setup_classes: reading $file"
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Checks as in sign-off
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc port_group {name} {
  regsub {\[.*$} $name {} name
  if {[regexp {^(ring_)?rst_n$} $name]} {
    return "resets"
  }
  if {[regexp {^(ld[01]|lpa[01]|sa[01]|spa[01]|sd[01]|rob|dr|ring|scan)_} $name - group]} {
    return "${group}_*"
  }
  return $name
}

# Class of a path by its start and end pin, first rule that matches:
#   input port start                 input, by port group
#   output port end                  output ports
#   forward-copy macro start         forward read and ECC
#   lookup stage 1 register end      lookup compare and select
#   lookup stage 2 or 3 register, or a forward copy's read gate, read address or read enable end
#                                    lookup read request
#   write pipe register, or a macro's write gate or write pin end
#                                    write pipe into macros
#   check pipe register end, or check pipe start into a macro
#                                    check pipe
#   drain register end, drain-copy or page macro start, or their read side end
#                                    drain
#   anything else                    other register to register
# The gates between the registers carry no unit name in the flat netlist, so only the two ends
# can tell the class.
proc path_class {start end} {
  if {[llength [get_ports -quiet $start]]} {
    return "input [port_group $start]"
  }
  if {[llength [get_ports -quiet $end]]} {
    return "output ports"
  }
  set macro_start [regexp {\.u_macro/} $start]
  if {$macro_start && [regexp {\.u_forward_(lo|hi)\.} $start]} {
    return "forward read and ECC"
  }
  if {[regexp {^u_lookup_pipe\.gen_pipe\[\d+\]\.s1_} $end]} {
    return "lookup compare and select"
  }
  if {[regexp {\.u_forward_(lo|hi)\.(u_read_gate\.|u_macro/r)} $end] ||
      [regexp {^u_lookup_pipe\.gen_pipe\[\d+\]\.s[23]_} $end]} {
    return "lookup read request"
  }
  if {[regexp {^u_write_pipe\.} $end] || [regexp {\.(u_write_gate\.|u_macro/w)} $end]} {
    return "write pipe into macros"
  }
  if {[regexp {^u_check_pipe\.} $end] || ([regexp {^u_check_pipe\.} $start] && [regexp {^gen_bank\[} $end])} {
    return "check pipe"
  }
  if {[regexp {^u_drain\.} $end] || $macro_start || [regexp {\.u_(drain_(lo|hi)|page)\.} $end]} {
    return "drain"
  }
  return "other register to register"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Latest arrival of one clock edge at a register's clock pin, from that edge
proc clock_latency {pin edge clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] - name] || $name ne $clock} {
      continue
    }
    set time [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Clock pin and edge that launch a register output
proc launching_clock_pin {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [list [$edge from_pin] [[lindex [$edge timing_arcs] 0] from_edge_name]]
    }
  }
  $edges finish
  return $found
}

# Data path of one path end, from the path API: launch arc, gate and wire sums, levels
proc data_path {end} {
  set points [get_property $end points]
  if {[llength $points] < 2} {
    puts "setup_classes: path to [get_full_name [get_property $end endpoint]] has [llength $points] points"
    exit 1
  }
  set first [get_property [lindex $points 0] pin]
  set previous [get_property [lindex $points 0] arrival]
  set gates 0.0
  set wires 0.0
  set levels 0
  set buffers 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_driver]} {
      set gates [expr {$gates + $arrival - $previous}]
      incr levels
      set cell [[$pin instance] liberty_cell]
      if {$cell ne "NULL" && [$cell is_buffer]} {
        incr buffers
      }
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [dict create first $first start_arrival [get_property [lindex $points 0] arrival] \
    gates $gates wires $wires levels $levels buffers $buffers]
}

puts "setup_classes: $mode at $corner on [file tail $::env(CHECK_DB)] and [file tail $spef]"
report_worst_slack -max -digits 1
set clock_period [get_property [get_clocks clk] period]
puts [format "setup_classes: core clock period %.1f ps" $clock_period]

# Every endpoint's worst path
array set count {}
array set total {}
array set worst {}
array set worst_end {}
set classes {}
set rows {}
set ends [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count 10000000]
if {![llength $ends]} {
  puts "setup_classes: no timed endpoint"
  exit 1
}
puts "setup_classes: [llength $ends] timed endpoints"
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  set class [path_class $startpoint $endpoint]
  if {[lsearch -exact $classes $class] < 0} {
    lappend classes $class
    set count($class) 0
    set total($class) 0.0
    set worst($class) $slack
    set worst_end($class) $end
  }
  if {$slack < 0} {
    incr count($class)
    set total($class) [expr {$total($class) + $slack}]
  }
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set worst_end($class) $end
  }
  lappend rows [list $slack $class $endpoint $startpoint]
}
set ranked [lsort -real -index 0 [lmap class $classes {list $worst($class) $class}]]
set classes [lmap pair $ranked {lindex $pair 1}]

# Read the worst path of each class before the next search frees it
array set part {}
foreach class $classes {
  set end $worst_end($class)
  set path [data_path $end]
  dict set path start [get_full_name [get_property $end startpoint]]
  dict set path end [get_full_name [get_property $end endpoint]]
  dict set path transition [$end end_transition]
  dict set path slack [get_property $end slack]
  dict set path arrival [ps [$end data_arrival_time]]
  dict set path required [ps [$end data_required_time]]
  dict set path capture [ps [$end target_clk_delay]]
  dict set path margin [ps [$end margin]]
  dict set path output [$end is_output_delay]
  dict set path path_delay [$end is_path_delay]
  dict set path role [$end check_role]
  set clock [get_property $end startpoint_clock]
  dict set path launch_clock [expr {$clock eq "NULL" ? "" : [get_full_name $clock]}]
  set launch ""
  set first [dict get $path first]
  if {![$first is_top_level_port]} {
    lassign [launching_clock_pin $first] clock_pin edge
    if {$clock_pin eq ""} {
      puts "setup_classes: no clock arc to [get_full_name $first]"
      exit 1
    }
    set launch [clock_latency $clock_pin $edge [dict get $path launch_clock]]
    if {$launch eq ""} {
      puts "setup_classes: no clock arrival at [get_full_name $clock_pin]"
      exit 1
    }
  }
  dict set path launch $launch
  set part($class) $path
}

# Read the capture side off the timer's own report
# The path API gives neither the uncertainty nor the reconvergence credit, and for a port not the
# external delay, so they come from the report of the same path, whose slack must match.
proc report_value {text label} {
  set values {}
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(-?\\d+\\.\\d+)\\s+(-?\\d+\\.\\d+)\\s+\[v^\]?\\s*$label\\s*\$" $line - delay time]} {
      lappend values [list $delay $time]
    }
  }
  return $values
}

array set report {}
foreach class $classes {
  set path $part($class)
  set start [dict get $path start]
  set end_pin [dict get $path end]
  set arguments [list -path_delay max -format full_clock_expanded -fields {input_pins slew cap} -digits 2]
  if {[llength [get_ports -quiet $start]]} {
    lappend arguments -from [get_ports $start]
  } else {
    lappend arguments -from [get_cells -of_objects [get_pins $start]] -through [get_pins $start]
  }
  set to [expr {[dict get $path transition] eq "^" ? "-rise_to" : "-fall_to"}]
  if {[llength [get_ports -quiet $end_pin]]} {
    lappend arguments $to [get_ports $end_pin]
  } else {
    lappend arguments $to [get_pins $end_pin]
  }
  sta::redirect_string_begin
  report_checks {*}$arguments
  set text [sta::redirect_string_end]
  set report($class) $text
  if {![regexp {(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $text - slack]} {
    puts "setup_classes: no slack in the report of $start to $end_pin"
    exit 1
  }
  if {abs($slack - [dict get $path slack]) > 0.01} {
    puts "setup_classes: report of $start to $end_pin gives $slack ps, path search [dict get $path slack] ps"
    exit 1
  }
  set uncertainty [report_value $text "clock uncertainty"]
  set pessimism [report_value $text "clock reconvergence pessimism"]
  set edges [report_value $text "clock \\S+ \\((rise|fall) edge\\)"]
  dict set path uncertainty [expr {[llength $uncertainty] ? -[lindex $uncertainty end 0] : 0.0}]
  dict set path crpr [expr {[llength $pessimism] ? [lindex $pessimism end 0] : 0.0}]
  if {[dict get $path path_delay]} {
    set limit [report_value $text "max_delay"]
    if {![llength $limit]} {
      puts "setup_classes: no max_delay in the report of $start to $end_pin"
      exit 1
    }
    dict set path launch_edge 0.0
    dict set path capture_edge [lindex $limit 0 0]
  } else {
    if {[llength $edges] != 2} {
      puts "setup_classes: [llength $edges] clock edges in the report of $start to $end_pin"
      exit 1
    }
    dict set path launch_edge [lindex $edges 0 0]
    dict set path capture_edge [lindex $edges 1 0]
  }

  # Split the launch side: an input port's delay counts from its reference pin
  set external_in 0.0
  set launch [dict get $path launch]
  if {$launch eq ""} {
    set launch 0.0
  }
  set launch_arc [expr {[dict get $path start_arrival] - [dict get $path launch_edge] - $launch}]
  if {[llength [get_ports -quiet $start]]} {
    set input [report_value $text "input external delay"]
    if {![llength $input]} {
      puts "setup_classes: no input external delay in the report of $start"
      exit 1
    }
    lassign [lindex $input 0] external_in before_port
    dict set path launch [expr {$before_port - $external_in - [dict get $path launch_edge]}]
    set launch_arc [expr {[dict get $path start_arrival] - $before_port}]
  }
  dict set path external_in $external_in
  dict set path launch_arc $launch_arc

  # Split the capture side: an output port's delay stands where a register's setup would
  if {[dict get $path output]} {
    dict set path external_out [dict get $path margin]
    dict set path setup 0.0
  } else {
    dict set path external_out 0.0
    dict set path setup [dict get $path margin]
  }

  # Check that the parts add up to the timer's arrival and requirement
  if {[dict get $path path_delay]} {
    set arrival [expr {[dict get $path arrival]}]
    set parts_arrival [expr {[dict get $path launch_arc] + [dict get $path gates] + [dict get $path wires]}]
    set parts_required [expr {[dict get $path capture_edge] - [dict get $path setup]}]
  } else {
    set arrival [dict get $path arrival]
    set parts_arrival [expr {[dict get $path launch_edge] + [dict get $path launch] + $external_in + \
      [dict get $path launch_arc] + [dict get $path gates] + [dict get $path wires]}]
    set parts_required [expr {[dict get $path capture_edge] + [dict get $path capture] + [dict get $path crpr] - \
      [dict get $path uncertainty] - [dict get $path setup] - [dict get $path external_out]}]
  }
  if {abs($parts_arrival - $arrival) > 0.05 || abs($parts_required - [dict get $path required]) > 0.05} {
    puts [format "setup_classes: parts of %s to %s add to %.2f and %.2f ps, the timer has %.2f and %.2f ps" \
      $start $end_pin $parts_arrival $parts_required $arrival [dict get $path required]]
    exit 1
  }
  set part($class) $path
}

puts "setup_classes: endpoints by class, slack in ps, worst class first"
puts [format "%-28s %8s %9s %10s" "class" "failing" "worst" "total"]
set all_count 0
set all_total 0.0
foreach class $classes {
  puts [format "%-28s %8d %+9.1f %10.1f" $class $count($class) $worst($class) $total($class)]
  incr all_count $count($class)
  set all_total [expr {$all_total + $total($class)}]
}
puts [format "%-28s %8d %+9.1f %10.1f" "all" $all_count [lindex $ranked 0 0] $all_total]

puts "setup_classes: worst path of each class, in ps"
puts [format "%-28s %7s %7s %7s %6s %7s %7s %6s %6s %6s %6s %6s %6s %6s" class slack launch capture skew arc gates wires setup uncert crpr in out levels]
foreach class $classes {
  set path $part($class)
  if {[dict get $path path_delay]} {
    puts [format "%-28s %+7.1f  max_delay %.1f ps without clock latency, arc %.1f, gates %.1f, wires %.1f, setup %.1f, levels %d" \
      $class [dict get $path slack] [dict get $path capture_edge] [dict get $path launch_arc] [dict get $path gates] \
      [dict get $path wires] [dict get $path setup] [dict get $path levels]]
    continue
  }
  puts [format "%-28s %+7.1f %7.1f %7.1f %+6.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %3d/%-2d" \
    $class [dict get $path slack] [dict get $path launch] [dict get $path capture] \
    [expr {[dict get $path capture] - [dict get $path launch]}] [dict get $path launch_arc] [dict get $path gates] \
    [dict get $path wires] [dict get $path setup] [dict get $path uncertainty] [dict get $path crpr] \
    [dict get $path external_in] [dict get $path external_out] [dict get $path levels] [dict get $path buffers]]
}
puts "setup_classes: levels are cells after the launch pin, over buffers among them"
foreach class $classes {
  set path $part($class)
  puts "worst $class: [dict get $path start] to [dict get $path end] ([dict get $path role])"
}

set sorted [lsort -real -index 0 $rows]
set shown {}
foreach row $sorted {
  if {[lindex $row 0] < 0} {
    lappend shown $row
  }
}
if {![llength $shown]} {
  puts "setup_classes: no endpoint fails, the twenty worst"
  set shown [lrange $sorted 0 19]
} else {
  puts "setup_classes: [llength $shown] failing endpoints, worst first"
}
foreach row $shown {
  puts [format "%+7.1f  %-28s %s  from %s" {*}$row]
}

foreach class $classes {
  puts "setup_classes: worst path of $class"
  puts $report($class)
}
