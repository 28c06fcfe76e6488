# Wiring of a net, opcode by opcode

# List one net's wiring as steps that eco_wire can encode again
# Patches are read from the raw wire data after their point, since the decoder gives their
# offsets to Tcl only through output arguments.
proc eco_wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set index 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 - 2 - 3 {
        lappend steps [list [lindex {- junction short virtual} $opcode] [$decoder getJunctionValue] \
          [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        set index [$decoder getJunctionId]
        lappend steps [list point $index {*}[$decoder getPoint]]
      }
      5 {
        set index [$decoder getJunctionId]
        lappend steps [list point $index {*}[$decoder getPoint_ext]]
      }
      6 {
        set index [$decoder getJunctionId]
        lappend steps [list via $index [[$decoder getVia] getName]]
      }
      7 {
        set index [$decoder getJunctionId]
        lappend steps [list tech_via $index [[$decoder getTechVia] getName]]
      }
      8 {
        while {([$wire getOpcode [incr index]] & 31) != 14} {}
        lappend steps [list rect {*}[lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]]
        incr index 3
      }
      9 {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      }
    }
  }
  return $steps
}

# Encode one net's wiring from its steps, in place of any it has
# Junctions refer to points by their place in the wire, which the encoder gives anew, so each
# point's old place is mapped to its new one.
proc eco_wire {name steps} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  array set place {}
  foreach step $steps {
    set arguments [lassign $step kind]
    switch $kind {
      path {
        lassign $arguments layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $arguments junction layer type
        $encoder newPath $place($junction) $type
      }
      short {
        lassign $arguments junction layer type
        $encoder newPathShort $place($junction) [$tech findLayer $layer] $type
      }
      virtual {
        lassign $arguments junction layer type
        $encoder newPathVirtualWire $place($junction) [$tech findLayer $layer] $type
      }
      point {
        set place([lindex $arguments 0]) [$encoder addPoint {*}[lrange $arguments 1 end]]
      }
      via {
        lassign $arguments index via
        if {[$block findVia $via] eq "NULL"} {
          error "eco: via $via of $name is not in the database"
        }
        set place($index) [$encoder addVia [$block findVia $via]]
      }
      tech_via {
        lassign $arguments index via
        set place($index) [$encoder addTechVia [$tech findVia $via]]
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        lassign $arguments inst term
        $encoder addITerm [[$block findInst $inst] findITerm $term]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
      }
    }
  }
  $encoder end
}
