# Synthesized size by unit

yosys -import

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set entries [expr {[info exists ::env(ENTRIES)] ? $::env(ENTRIES) : 81}]
set out_dir [expr {[info exists ::env(UNIT_SIZE_DIR)] ? $::env(UNIT_SIZE_DIR) : "build/unit_size"}]
set project_dir [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out_dir

# Use the flow's libraries, cells to avoid and mapping settings
set lib_files {}
foreach vt {LVT RVT SLVT} {
  lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend lib_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend lib_files $lib_dir/fakeregfile_32x46.lib
set lib_args {}
foreach lib $lib_files {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF* *_ASAP7_75t_R *_ASAP7_75t_SL} {
  lappend dont_use_args -dont_use $pattern
}
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

# Read the libraries and the RTL
puts "unit_size: reading RTL at ENTRIES = $entries"
foreach lib $lib_files {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set rtl_files [lsort [glob $project_dir/rtl/*.v]]
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top stb \
  {*}$rtl_files $platform_dir/yoSys/cells_clkgate_L.v \
  -G ENTRIES=$entries --blackboxed-module fakeregfile_32x46
setattr -unset init
hierarchy -check -top stb

# Keep the units below the top, and flatten everything inside them
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {[regexp {^stb_[a-z0-9_]+\$stb\.(u_[a-z_]+|gen_bank\[[0-9]+\]\.u_bank)$} $module]} {
    lappend units $module
    setattr -mod -set keep_hierarchy 1 $module
  }
}
puts "unit_size: [llength $units] units kept"

# Run the flow's synthesis steps on the kept hierarchy
puts "unit_size: coarse synthesis"
set synth_args [list -noabc -extra-map $flow_home/platforms/common/lcu_kogge_stone.v]
synth -top stb -flatten -run :fine {*}$synth_args
synth -top stb -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge
techmap -map $platform_dir/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

puts "unit_size: mapping with abc at 1176 ps"
abc -script $flow_home/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D 1176
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Write the statistics of every module
set stat_file $out_dir/unit_stat.txt
tee -q -o $stat_file stat {*}$lib_args
write_verilog -noattr $out_dir/unit_size.v

# Read cell counts and areas back from the statistics
set cells [dict create]
set module ""
set channel [open $stat_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^=== (.+) ===$} $line -> module]} {
    continue
  }
  if {$module ne "" && [regexp {^\s+([0-9]+)\s+([-0-9.eE+]+)\s+(\S+_ASAP7_75t_\S+|fakeregfile_32x46)$} $line -> count area type]} {
    dict lappend cells $module [list $type $count $area]
  }
}
close $channel

# Sum each unit, with clock gates and macros in rows of their own
set rows [dict create]
set gate_count 0
set gate_area 0.0
set macro_count 0
set macro_area 0.0
foreach module [concat stb $units] {
  regsub {^stb_([a-z0-9_]+)\$.*} $module {\1} name
  if {![dict exists $rows $name]} {
    dict set rows $name [list 0 0.0 0]
  }
  lassign [dict get $rows $name] count area flops
  if {[dict exists $cells $module]} {
    foreach entry [dict get $cells $module] {
      lassign $entry type type_count type_area
      if {[string match ICG* $type]} {
        incr gate_count $type_count
        set gate_area [expr {$gate_area + $type_area}]
      } elseif {$type eq "fakeregfile_32x46"} {
        incr macro_count $type_count
        set macro_area [expr {$macro_area + $type_area}]
      } else {
        incr count $type_count
        set area [expr {$area + $type_area}]
        if {[string match DFF* $type]} {
          incr flops $type_count
        }
      }
    }
  }
  dict set rows $name [list $count $area $flops]
}

# Report the table
set table_file $out_dir/unit_size.txt
set channel [open $table_file w]
set total_count [expr {$gate_count + $macro_count}]
set total_area [expr {$gate_area + $macro_area}]
puts $channel [format "%-16s %8s %8s %10s" unit cells flops area_um2]
foreach name [lsort [dict keys $rows]] {
  lassign [dict get $rows $name] count area flops
  puts $channel [format "%-16s %8d %8d %10.1f" $name $count $flops $area]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts $channel [format "%-16s %8d %8s %10.1f" clock_gates $gate_count "" $gate_area]
puts $channel [format "%-16s %8d %8s %10.1f" macros $macro_count "" $macro_area]
puts $channel [format "%-16s %8d %8s %10.1f" total $total_count "" $total_area]
close $channel
puts "unit_size: table in $table_file"
puts [exec cat $table_file]
