# Clock skew and insertion delay

set skew_limit_ps 80.0
set insertion_limit_ps 350.0
set corners {SS TT FF}
set session_seconds 1800

proc fail {reason} {
  puts "CHECK FAIL clock_skew: $reason"
  exit 1
}

# Time one corner in this session
# Each corner gets a session of its own, because with several corners loaded the latencies of
# generated clocks mix the corners.
proc measure_corner {corner} {
  suppress_message STA 1212
  set project [file normalize [file join [file dirname [info script]] ..]]
  set database $::env(CHECK_DB)

  # Read the libraries of the corner
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set families [list AO %s_${corner}_nldm_211120.lib.gz INVBUF %s_${corner}_nldm_220122.lib.gz \
    OA %s_${corner}_nldm_211120.lib.gz SEQ %s_${corner}_nldm_220123.lib SIMPLE %s_${corner}_nldm_211120.lib.gz]
  foreach flavour {LVT RVT SLVT} {
    foreach {family pattern} $families {
      read_liberty $library_dir/asap7sc7p5t_${family}_[format $pattern $flavour]
    }
  }
  read_liberty $library_dir/fakeregfile_32x46.lib

  # Read the design and the function-mode constraints
  read_db $database
  set ::clock_tree_built 1
  # The speed grade gives its own copy of the function-mode constraints (CHECK_SDC_DIR)
  set sdc_dir $project/constraints
  if {[info exists ::env(CHECK_SDC_DIR)] && $::env(CHECK_SDC_DIR) ne ""} {
    set sdc_dir [file normalize $::env(CHECK_SDC_DIR)]
  }
  read_sdc $sdc_dir/stb_func.sdc
  read_sdc $project/constraints/stb_func_case.sdc
  set_propagated_clock [all_clocks]

  # Remove the derates, so that the figures are those of the tree itself.
  # On-chip variation belongs to the timing sign-off.
  unset_timing_derate

  # Annotate wires
  set spef ""
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef [string map [list "{corner}" $corner] $::env(CHECK_SPEF)]
  }
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "no parasitics at $spef"
    }
    puts "Reading parasitics $spef"
    read_spef $spef
  } else {
    if {![info exists ::env(PLATFORM_DIR)]} {
      set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    }
    source $project/flow/parasitics.tcl
    estimate_parasitics -placement
    puts "note: no parasitics given, so wires are estimated from placement"
  }

  # Find the sinks of clk
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set nominal_ps 1176.0
  if {[info exists ::env(CHECK_PERIOD_NS)] && $::env(CHECK_PERIOD_NS) ne ""} {
    set nominal_ps [expr {$::env(CHECK_PERIOD_NS) * 1000.0}]
  }
  set scale [expr {$period / $nominal_ps}]
  set sinks [get_pins -of_objects [get_cells -hier *] -filter "is_register_clock"]
  set macro_pins {}
  foreach macro [get_cells -hier -filter "ref_name == fakeregfile_32x46"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend macro_pins $pin
      }
    }
  }
  set macros [llength [get_cells -hier -filter "ref_name == fakeregfile_32x46"]]
  set clock_net_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
  if {$clock_net_loads > 64} {
    puts "note: the clk port drives $clock_net_loads pins directly, so the clock tree is not built"
  }

  # Take the latest rising arrival at each sink
  set earliest ""
  set latest ""
  set count 0
  set macro_count 0
  set missing {}
  foreach pin [concat $sinks $macro_pins] {
    set name [get_full_name $pin]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap item $clocks {get_name $item}] clk] < 0} {
      if {[lsearch -exact $macro_pins $pin] >= 0} {
        lappend missing $name
      }
      continue
    }
    set arrival [expr {[get_property $pin arrival_max_rise] / $scale}]
    if {[lsearch -exact $macro_pins $pin] >= 0} {
      incr macro_count
    }
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
  if {[llength $missing]} {
    error "macro clock pins without clk: [lrange $missing 0 4]"
  }
  if {$count == 0} {
    error "clk reaches no sink"
  }
  puts [format "Sinks %d (%d macro clock pins of %d macros)" $count $macro_count $macros]
  puts [format "Earliest %.1f ps at %s" {*}$earliest]
  puts [format "Latest   %.1f ps at %s" {*}$latest]
  puts [format "RESULT %s %.1f %.1f %d %d %d" $corner [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $latest 0] $count $macro_count $macros]
}

# Session for one corner
if {[info exists ::env(CHECK_CORNER)]} {
  if {[catch {measure_corner $::env(CHECK_CORNER)} message]} {
    puts "ERROR $message"
    exit 1
  }
  exit 0
}

# Find the database
if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  fail "CHECK_DB names no database"
}
if {![file exists $::env(CHECK_DB)]} {
  fail "no database at $::env(CHECK_DB)"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
puts "Clock skew and insertion of clk on $::env(CHECK_DB)"

# Run one session for each corner
set failures {}
set table {}
foreach corner $corners {
  puts "Corner $corner"
  set ::env(CHECK_CORNER) $corner
  set command [list timeout $session_seconds openroad -no_init -no_splash -exit [info script]]
  set channel [open "|$command 2>@1" r]
  set result ""
  while {[gets $channel line] >= 0} {
    if {[string match "RESULT *" $line]} {
      set result [lrange $line 1 end]
    } elseif {[regexp {^(Sinks|Earliest|Latest|Reading|note:|ERROR|\[ERROR)} $line]} {
      puts "  $line"
    }
  }
  if {[catch {close $channel} message]} {
    fail "the $corner session failed or timed out ($message)"
  }
  if {[llength $result] != 6} {
    fail "the $corner session gave no result"
  }
  lassign $result name skew insertion count macro_count macros
  if {$macro_count != 2 * $macros || $macros == 0} {
    lappend failures "$corner: $macro_count macro clock pins of $macros macros"
  }
  if {$skew > $skew_limit_ps} {
    lappend failures [format "%s skew %.1f ps" $corner $skew]
  }
  if {$insertion > $insertion_limit_ps} {
    lappend failures [format "%s insertion %.1f ps" $corner $insertion]
  }
  lappend table [format "  %-3s skew %7.1f ps  insertion %7.1f ps  sinks %d" $corner $skew $insertion $count]
}
unset ::env(CHECK_CORNER)

# Judge every corner
puts "Summary (limits: skew $skew_limit_ps ps, insertion $insertion_limit_ps ps)"
foreach row $table {
  puts $row
}
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "CHECK PASS clock_skew: skew and insertion within limits at $corners"
