# Layer parasitics and derates

source [file join [file dirname [info script]] parasitics.tcl]

# Apply the derates of the project's constraints
# Only the set_timing_derate lines are taken, so the stage keeps the clocks, budgets and reference
# pins that it read. Where the stage's constraints carry the derates already, the values are the same.
if {![info exists ::env(STB_SDC_FILE)] || ![file exists $::env(STB_SDC_FILE)]} {
  error "timing: no project constraints for the derates (STB_SDC_FILE)"
}
set derate_file [open $::env(STB_SDC_FILE)]
set derates 0
foreach line [split [read $derate_file] "\n"] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    eval $line
    incr derates
  }
}
close $derate_file
if {$derates != 4} {
  error "timing: $derates derate lines in $::env(STB_SDC_FILE), 4 expected"
}
puts "timing: $derates derates from [file tail $::env(STB_SDC_FILE)]"
