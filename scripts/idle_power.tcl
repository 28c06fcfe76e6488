# Idle power against full load

set ratio_limit_pct 15.0
set step_seconds 2400

proc fail {reason} {
  puts "CHECK FAIL idle_power: $reason"
  exit 1
}

# Run a program, keep its output in a log, and stop the check if it fails
proc run_step {title log command} {
  global step_seconds
  puts $title
  if {[catch {exec timeout $step_seconds {*}$command > $log 2>@1} message]} {
    if {[string match "*CHILDSTATUS * 124" $::errorCode]} {
      fail "[file tail $log]: timed out after $step_seconds s"
    }
    set tail [exec tail -5 $log]
    puts $tail
    fail "[file tail $log]: $message"
  }
}

# Power of the standard cells from one activity file
proc cell_power {vcd scope work label} {
  read_vcd -scope $scope $vcd

  # Count the pins that took an activity from the dump
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] in {input output}} {
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr annotated
      }
    }
  }
  puts [format "  %-9s %d of %d pins annotated from %s" $label $annotated $pins [file tail $vcd]]
  if {$annotated < 0.9 * $pins} {
    fail "only $annotated of $pins pins took an activity from $vcd"
  }
  set report $work/power_$label.rpt
  report_power > $report
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set rows $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $rows $group]} {
      fail "the power report $report has no $group row"
    }
  }
  set cells 0.0
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    set cells [expr {$cells + [lindex [dict get $rows $group] 3]}]
    set leakage [expr {$leakage + [lindex [dict get $rows $group] 2]}]
  }
  puts [format "  %-9s sequential %.3f mW, combinational %.3f mW, clock %.3f mW, macros %.3f mW (left out)" $label \
    [expr {1e3 * [lindex [dict get $rows Sequential] 3]}] [expr {1e3 * [lindex [dict get $rows Combinational] 3]}] \
    [expr {1e3 * [lindex [dict get $rows Clock] 3]}] [expr {1e3 * [lindex [dict get $rows Macro] 3]}]]
  puts [format "  %-9s standard cells %.3f mW, of which leakage %.3f mW" $label [expr {1e3 * $cells}] [expr {1e3 * $leakage}]]
  return $cells
}

set project [file normalize [file join [file dirname [info script]] ..]]
cd $project
set work [file normalize build/checks/idle_power]
if {[info exists ::env(CHECK_BUILD)]} {
  set work [file normalize $::env(CHECK_BUILD)]
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}

# Take the speed grade's clock period and constraints where given
set period_ns 1.176
if {[info exists ::env(CHECK_PERIOD_NS)] && $::env(CHECK_PERIOD_NS) ne ""} {
  set period_ns $::env(CHECK_PERIOD_NS)
}
set sdc_dir constraints
if {[info exists ::env(CHECK_SDC_DIR)] && $::env(CHECK_SDC_DIR) ne ""} {
  set sdc_dir [file normalize $::env(CHECK_SDC_DIR)]
}
if {![file exists $sdc_dir/stb_func.sdc]} {
  fail "no constraints at $sdc_dir/stb_func.sdc"
}
foreach tool {verilator timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}

# Pick the database, the final one if it exists
set results build/stb/results/asap7/stb/base
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database ""
  foreach stage {6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp 2_floorplan 1_synth} {
    if {[file exists $results/$stage.odb]} {
      set database $results/$stage.odb
      break
    }
  }
  if {$database eq ""} {
    fail "no database in $results"
  }
}
if {![file exists $database]} {
  fail "no database at $database"
}
puts "Idle and full-load power on $database"
if {[file tail $database] ne "6_final.odb"} {
  puts "note: [file tail $database] stands in for the final database"
}
file delete -force $work
file mkdir $work

# Write the netlist of the database
read_db $database
write_verilog $work/netlist.v
puts "Netlist written to $work/netlist.v"

# Build models for every cell
run_step "Writing cell models" $work/cell_models.log [list scripts/cell_models.sh $work/cells]
set channel [open $work/cells/modules.txt r]
set modeled [split [string trim [read $channel]] "\n"]
close $channel
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "fakeregfile_32x46" && [lsearch -exact -sorted $modeled $master] < 0} {
    dict incr missing $master
  }
}
if {[dict size $missing]} {
  fail "no model for [dict keys $missing]"
}

# Compile the bench around the netlist
set bench_files {tb/stb_ram_inject_pkg.sv tb/fakeregfile_32x46.sv tb/stb_tb_pkg.sv tb/stb_ref_model.sv tb/stb_tb.sv}
foreach file [concat $bench_files tb/power_record_tb.sv tb/power_replay_tb.sv] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
set verilator {verilator --binary --timing -CFLAGS -O1 --build-jobs 8 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN}
run_step "Compiling the bench with the netlist (several minutes)" $work/compile_record.log \
  [concat $verilator --top-module power_record_tb -Mdir $work/record [glob $work/cells/*.v] $work/netlist.v \
    $bench_files tb/power_record_tb.sv]

# Record the inputs of the workload run
# A failing bench stops with a non-zero status, so its own lines give the reason.
puts "Running the workload"
if {[catch {exec timeout $step_seconds $work/record/Vpower_record_tb +test=workload +period_ns=$period_ns \
    +record_file=$work/stimulus.txt > $work/workload.log 2>@1}] && [string match "*CHILDSTATUS * 124" $::errorCode]} {
  fail "the workload timed out after $step_seconds s"
}
set channel [open $work/workload.log r]
set text [read $channel]
close $channel
if {![regexp -line {^BENCH PASS} $text]} {
  if {[regexp -line {^BENCH FAIL.*$} $text first]} {
    puts "  $first"
  }
  fail "the workload did not pass on the netlist (see $work/workload.log)"
}
foreach figure {full_start_ns full_end_ns idle_start_ns idle_end_ns} {
  if {![regexp -line "^FIGURE $figure (\[0-9.\]+)\$" $text -> value]} {
    fail "the workload printed no FIGURE $figure"
  }
  set window($figure) $value
}
puts [format "  full load %.3f to %.3f ns, idle %.3f to %.3f ns" \
  $window(full_start_ns) $window(full_end_ns) $window(idle_start_ns) $window(idle_end_ns)]
if {$window(full_end_ns) <= $window(full_start_ns) || $window(idle_end_ns) <= $window(idle_start_ns)} {
  fail "the workload printed empty windows"
}

# Replay the inputs into the netlist alone, with a dump of each window
# Verilator 5.046 stops with an internal error when it traces the bench's clock loop beside a large
# netlist, so the traced run replays the recorded inputs instead of running the bench. Its C++ is built
# unoptimized in small trace functions, because gcc takes hours over the one large function otherwise.
run_step "Compiling the replay with tracing (several minutes)" $work/compile_replay.log \
  [concat $verilator --trace --trace-underscore -CFLAGS -O0 --output-split-ctrace 2000 --top-module power_replay_tb -Mdir $work/replay [glob $work/cells/*.v] \
    tb/stb_ram_inject_pkg.sv tb/fakeregfile_32x46.sv $work/netlist.v tb/power_replay_tb.sv]
foreach label {full idle} {
  run_step "Dumping the $label window" $work/dump_$label.log [list $work/replay/Vpower_replay_tb \
    +record_file=$work/stimulus.txt +dump_start_ns=$window(${label}_start_ns) +dump_end_ns=$window(${label}_end_ns) \
    +dump_file=$work/$label.vcd]
  if {![file exists $work/$label.vcd]} {
    fail "no activity written for the $label window"
  }
}

# Read the typical corner and the function-mode constraints
puts "Reading the typical corner"
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach file [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib SIMPLE_${flavour}_TT_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$file
  }
}
read_liberty $library_dir/fakeregfile_32x46.lib
set ::clock_tree_built 1
read_sdc $sdc_dir/stb_func.sdc
read_sdc constraints/stb_func_case.sdc
set_propagated_clock [all_clocks]

# Annotate wires
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [string map [list "{corner}" TT] $::env(CHECK_SPEF)]
  if {![file exists $spef]} {
    fail "no parasitics at $spef"
  }
  puts "Reading parasitics $spef"
  read_spef $spef
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  source flow/parasitics.tcl
  estimate_parasitics -placement
  puts "note: no parasitics given, so wires are estimated from placement"
}

# Compare the two windows
set scope power_replay_tb/dut
set full [cell_power $work/full.vcd $scope $work full]
set idle [cell_power $work/idle.vcd $scope $work idle]
if {$full <= 0.0} {
  fail "no standard-cell power under full load"
}
set ratio [expr {100.0 * $idle / $full}]
set summary [format "idle %.3f mW is %.1f%% of full load %.3f mW (limit %.0f%%)" [expr {1e3 * $idle}] $ratio [expr {1e3 * $full}] $ratio_limit_pct]
if {$ratio > $ratio_limit_pct} {
  fail $summary
}
puts "CHECK PASS idle_power: $summary"
