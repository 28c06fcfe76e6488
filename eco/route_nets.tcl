# Detailed route of one group of changed nets in a cut-down copy of the block

source [file join [file dirname [info script]] wiring.tcl]
if {![info exists ::env(ECO_GROUP)] || ![file exists $::env(ECO_GROUP)]} {
  error "eco: ECO_GROUP names no list of nets"
}
set group [file rootname [file tail $::env(ECO_GROUP)]]
set start [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco.def
read_guides $::env(RESULTS_DIR)/6_0_eco.guide
set block [ord::get_db_block]
set channel [open $::env(ECO_GROUP) r]
set names [split [string trim [read $channel]] "\n"]
close $channel
array set listed {}
foreach name $names {
  set listed($name) 1
}

# Wire the groups routed before this one, and clear the nets of this one
# A later group can take up nets that an earlier one routed or that stood in its way.
set number [lindex [split $group _] end]
foreach list [lsort -dictionary [glob $::env(RESULTS_DIR)/6_0_eco_nets_*.txt]] {
  if {[lindex [split [file rootname [file tail $list]] _] end] < $number} {
    source [string map {_nets_ _wires_ .txt .tcl} $list]
  }
}
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Mark the area that the changed nets can reach: their guides and cells, 2 um round
# The router works inside the guides, so nothing further out can meet a new wire. A tile is 1 um.
set tile 1000
set margin 2000
array set reached {}
proc mark {x1 y1 x2 y2} {
  global tile margin reached
  set i2 [expr {($x2 + $margin) / $tile}]
  set j2 [expr {($y2 + $margin) / $tile}]
  for {set i [expr {max(0, $x1 - $margin) / $tile}]} {$i <= $i2} {incr i} {
    for {set j [expr {max(0, $y1 - $margin) / $tile}]} {$j <= $j2} {incr j} {
      set reached($i,$j) 1
    }
  }
}
proc reaches {x1 y1 x2 y2} {
  global tile reached
  set i2 [expr {$x2 / $tile}]
  set j2 [expr {$y2 / $tile}]
  for {set i [expr {max(0, $x1) / $tile}]} {$i <= $i2} {incr i} {
    for {set j [expr {max(0, $y1) / $tile}]} {$j <= $j2} {incr j} {
      if {[info exists reached($i,$j)]} {
        return 1
      }
    }
  }
  return 0
}
foreach name $names {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set die [$block getDieArea]
puts "eco: the changed nets reach [array size reached] of [expr {([$die xMax] / $tile + 1) * ([$die yMax] / $tile + 1)}] tiles of 1 um2"

# Hold every other wire as special wiring, inside the marked area only
# The detailed router reads no regular wiring of a special net, so every segment, via and patch
# there is written out again as a special box and kept as a fixed shape.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [info exists listed([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  $net clearGuides
  if {$wire eq "NULL"} {
    continue
  }
  set swire NULL

  # Segments, whose boxes carry their widths and end extensions
  # Every held net is searched, since a wire can detour far from its pins.
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [reaches [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        if {$swire eq "NULL"} {
          set swire [odb::dbSWire_create $net ROUTED]
        }
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        incr boxes
      }
    }
  }

  # Vias at their points, and patches from the raw wire data after their point
  $decoder begin $wire
  set x 0
  set y 0
  set index 0
  set layer NULL
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        set index [$decoder getJunctionId]
      }
      6 - 7 {
        if {[reaches $x $y $x $y]} {
          if {$swire eq "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
          }
          set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          odb::dbSBox_create $swire $via $x $y NONE
          incr boxes
        }
        set index [$decoder getJunctionId]
      }
      8 {
        while {([$wire getOpcode [incr index]] & 31) != 14} {}
        set offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
        lassign $offsets x1 y1 x2 y2
        if {[reaches $x $y $x $y]} {
          if {$swire eq "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
          }
          odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
          incr boxes
        }
        incr index 3
      }
    }
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "eco: $held nets held, $boxes of their shapes kept as special wiring"

# Leave out the cells that the changed nets cannot reach
set kept {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set kept [[$iterm getInst] getName] 1
  }
}
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $kept [$inst getName]] && ![reaches [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed cells left out, [llength [$block getInsts]] kept, [expr {[clock seconds] - $start}] s"

# Route
# Markers that outlast ten passes meet held wiring, which the router cannot move. ECO_ROUTE_PASSES
# can end a session sooner, so that the held nets in the way go to the next group: the router's
# memory grows with each pass over stubborn tiles.
# A session read from the DEF has none of the routing layers that global route keeps in the
# database, and the router would otherwise take M8, M9 and the pad layer as well: on r10 the
# groups laid up to 64 um of signal wire on M8 and left minimum-cut markers on the pad layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set start [clock seconds]
set report $::env(REPORTS_DIR)/6_0_eco_route_drc_$number.rpt
set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 10}]
detailed_route -droute_end_iter $passes -verbose 1 -output_drc $report
puts "eco: detailed route of [llength $names] nets of $group in [expr {[clock seconds] - $start}] s"

# Note the nets of any marker left, held or not, for a later group
# Clock nets go too: a clock wire that meets a supply stripe can only be moved by routing it again.
set marked {}
set channel [open $report r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    # Taken by pattern, not as a Tcl list, which would drop the backslashes of escaped names such
    # as u_drain.result_data\[4\], and the database would then not find the net: on r14 the revision's
    # last marker met such a held net, which never went to a later group.
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the marker report names net $name, which the database does not hold"
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        lappend marked $name
      }
    }
  }
}
close $channel
if {[llength $marked]} {
  set channel [open $::env(RESULTS_DIR)/6_0_eco_blockers.txt a]
  puts $channel [join [lsort -unique $marked] "\n"]
  close $channel
  puts "eco: markers left on [llength [lsort -unique $marked]] nets, which go to a later group"
}

# Write the new wiring of the group
set wires [string map {_nets_ _wires_ .txt .tcl} $::env(ECO_GROUP)]
set channel [open $wires w]
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    puts $channel [list eco_wire $name [eco_wire_steps $wire]]
  }
}
close $channel
puts "eco: wiring of [llength $names] nets written to $wires"
