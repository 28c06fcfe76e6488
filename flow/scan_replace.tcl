# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the flops to replace
# First synchronizer stages stay plain and off the chains, so that each feeds its second stage alone.
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  lappend flops [list $inst SDFHx${size}_ASAP7_75t_$flavour]
}

# Swap each flop for its scan twin under the same name
# The scan input loops back from the flop's own output, and the scan enable stays open, until the
# chains are stitched after global placement. A scan enable net of some 10,000 loads would otherwise
# take most of the run time of timing-driven placement in buffering.
foreach entry $flops {
  lassign $entry inst master_name
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [$db findMaster $master_name] $name]
  odb::dbInst_destroy $inst
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
}
puts "Scan flops: [llength $flops] replaced, $kept first synchronizer stages kept"
