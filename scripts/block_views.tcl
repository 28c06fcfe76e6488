# Timing view and abstract of the block

foreach name {VIEW_DB VIEW_SDC VIEW_SPEF VIEW_CORNER VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "block_views: $name is not set"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
foreach input [list $::env(VIEW_DB) $::env(VIEW_SDC) $::env(VIEW_SPEF)] {
  if {![file exists $input]} {
    puts "block_views: no $input"
    exit 1
  }
}

# Read one corner only
# With several corners loaded, the fast view takes the slow corner's clock-to-output delays.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach file [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$file
  }
}
read_liberty $library_dir/fakeregfile_32x46.lib
read_db $::env(VIEW_DB)

# Extraction first, then the constraints, in sign-off's order: the port budgets' reference pins
# are then chosen on the extracted clock arrivals. Read the other way round, the output nets
# timed without their extracted wires (dr_valid at FF: 0.05 ps of wire and 6.8 ps of slew
# against 0.86 and 19.5), and the clock-to-output arcs came out short by 13.8 to 17.6 ps at SS,
# 9.2 to 14.1 at TT and 6.7 to 12.7 at FF (release 1.1's databases, both revisions); the setup
# and hold arcs of the inputs were the same either way.
# The constraints carry no driving cell, which the timing model would count into every arc.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $out_dir
write_timing_model -library_name stb_$corner -cell_name stb $out_dir/stb_$corner.lib
puts "block_views: timing model at $corner written to $out_dir/stb_$corner.lib"
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/stb.lef
  puts "block_views: abstract written to $out_dir/stb.lef"
}
