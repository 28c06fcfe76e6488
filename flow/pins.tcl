# Pin placement

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Ports whose names match the patterns, bus by bus and bit by bit
proc edge_ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
        lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
        break
      }
    }
  }
  return [lmap entry [lsort -integer -index 1 [lsort -dictionary -index 0 $found]] {lindex $entry 2}]
}

# Spread ports evenly over one stretch of an edge, alternating between two layers
proc place_edge {names edge from to layers} {
  set tech [[ord::get_db] getTech]
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  if {![llength $names]} {
    error "no ports for the $edge edge"
  }
  set pitch [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      west  { set location [list 0.1 $along]; set size [list 0.2 $width] }
      east  { set location [list [expr {$die_width - 0.1}] $along]; set size [list 0.2 $width] }
      south { set location [list $along 0.1]; set size [list $width 0.2] }
      north { set location [list $along [expr {$die_height - 0.1}]]; set size [list $width 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Load pipes on the west edge
set west [concat \
  [edge_ports {ld0_*}] [edge_ports {ld1_*}] [edge_ports {lpa0_*}] [edge_ports {lpa1_*}]]
place_edge $west west 2.0 [expr {$die_height - 2.0}] {M4 M6}

# Store pipes, commit and flush on the north edge
# The physical pages sit at the east end, above the page macros.
set north [concat \
  [edge_ports {sa0_*}] [edge_ports {sa1_*}] [edge_ports {rob_*}] \
  [edge_ports {sd0_*}] [edge_ports {sd1_*}] [edge_ports {spa0_*}] [edge_ports {spa1_*}]]
place_edge $north north 2.0 [expr {$die_width - 2.0}] {M5 M7}

# Drain link on the east edge, close to the south-east corner
# The revised floorplan moves these pins to the east half of the south edge, so that half stays empty here.
place_edge [edge_ports {dr_*}] east 2.0 40.0 {M4 M6}

# Ring, scan, resets and clocks on the west half of the south edge
# The core clock sits at the inner end, nearest the centre of the die.
set south [concat \
  [edge_ports {ring_in_* ring_node_id* ring_out_*}] [edge_ports {ring_clk ring_rst_n}] \
  [edge_ports {scan_in* scan_out* scan_en}] [edge_ports {rst_n}] [edge_ports {clk}]]
place_edge $south south 2.0 [expr {$die_width / 2.0 - 1.0}] {M5 M7}

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no edge"
  }
}
