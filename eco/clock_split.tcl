# Split of long clock leaves, at the tree step and on the routed database

# Sign-off holds the clock pins of registers and macros to 60 ps at the typical corner. In run r12
# 27 pins on eight leaf nets missed it after extraction (98.7 ps at worst): nets of small gated
# branches whose sinks lie 56 to 107 um apart, four of them already driven by the largest buffer.
# Their slew is the wire's, so only a shorter net helps. Such a leaf is cut in parts by halving its
# sinks along the longer side until each part spans at most a given length, and every part gets a
# buffer on the same parent net, placed at the middle of its sinks. The tree keeps its number of
# stages; the parent net takes one more buffer input per part.
# The tree step (flow/post_cts.tcl) splits by span (clock_split_wide_leaves), since the placement
# estimate reads some long leaves as fast; the ECO (flow/eco.tcl, ECO_MOVES=clock) splits by the
# extracted slew (eco_split_clock_leaves).

# Worst slew at the register and macro clock pins of a net, in ps, at the slowest corner
# (the flow's time unit is the ps)
proc eco_clock_sink_slew {net} {
  set worst 0.0
  foreach iterm [eco_clock_sinks $net] {
    set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
    if {$pin eq ""} {
      error "eco: no timing pin for [$iterm getName]"
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc eco_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc eco_iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of {x y iterm} entries in halves along the longer side until each spans at most span
proc eco_cut_sinks {entries span} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] < 2 || max($dx, $dy) <= $span} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_cut_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [eco_cut_sinks [lrange $sorted $half end] $span]]
}

# Split one buffer-driven clock leaf into parts that span at most span (database units); the leaf's
# buffer drives the first part from its middle, and a copy of it on the same parent net drives each
# other part from its middle. Returns the nets whose wiring is new: the leaf, its parts and the parent.
# With part_master named, the leaf's buffer and its copies take that cell instead.
proc clock_split_leaf {net span label {part_master ""}} {
  global clock_split_copies
  if {![info exists clock_split_copies]} {
    set clock_split_copies 0
  }
  set block [ord::get_db_block]
  set inst [[$net getFirstOutput] getInst]
  if {$part_master ne ""} {
    set smaller [[ord::get_db] findMaster $part_master]
    if {$smaller eq "NULL"} {
      error "clock split: no cell $part_master"
    }
    $inst swapMaster $smaller
  }
  set master [$inst getMaster]
  set parent [[$inst findITerm A] getNet]
  set entries [lmap iterm [eco_clock_sinks $net] {concat [eco_iterm_point $iterm] [list $iterm]}]
  set parts [eco_cut_sinks $entries $span]
  puts "clock split: leaf [$net getName], [llength $entries] sinks, $label, [$master getName],\
    in [llength $parts] parts"
  set routed [list [$net getName] [$parent getName]]
  set width [$master getWidth]
  set height [$master getHeight]
  set number 0
  foreach part $parts {
    set x [expr {round([tcl::mathop::+ {*}[lmap e $part {lindex $e 0}]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap e $part {lindex $e 1}]] / double([llength $part]))}]
    if {[incr number] == 1} {
      $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      continue
    }
    # Copies are named clksplit_N. The tree step names its copies from 1 on, and a later session
    # (the closure ECO) counts from 1 again, so a name that the database already holds is skipped;
    # where none is taken, the names are those of a single count, as before.
    set index [incr clock_split_copies]
    while {[$block findInst "clksplit_$index"] ne "NULL" || [$block findNet "clksplit_${index}_net"] ne "NULL"} {
      incr index
    }
    set name "clksplit_$index"
    set copy [odb::dbInst_create $block $master $name]
    if {$copy eq "NULL"} {
      error "clock split: could not create $name"
    }
    set part_net [odb::dbNet_create $block "${name}_net"]
    $part_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $part_net
    foreach e $part {
      set iterm [lindex $e 2]
      $iterm disconnect
      $iterm connect $part_net
    }
    $copy setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $copy setPlacementStatus PLACED
    lappend routed [$part_net getName]
  }
  return $routed
}

proc clock_split_driver_ok {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [eco_clock_sinks $net]] < 2} {
    return 0
  }
  return 1
}

# Split every buffer-driven clock leaf whose worst sink slew is over limit_ps; returns the nets
# whose wiring is to be routed again: each split leaf, its parts and the parent nets
proc eco_split_clock_leaves {limit_ps span_um} {
  global clock_split_copies
  set block [ord::get_db_block]
  set span [expr {int($span_um * [$block getDefUnits])}]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![clock_split_driver_ok $net]} {
      continue
    }
    set slew [eco_clock_sink_slew $net]
    if {$slew > $limit_ps} {
      lappend chosen [list $net $slew]
    }
  }
  set routed {}
  set before [expr {[info exists clock_split_copies] ? $clock_split_copies : 0}]
  foreach entry $chosen {
    lassign $entry net slew
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      puts "eco: clock leaf [$net getName] at [format %.1f $slew] ps is driven by [$master getName], not a buffer; left"
      continue
    }
    lappend routed {*}[clock_split_leaf $net $span "[format %.1f $slew] ps"]
  }
  set copies [expr {([info exists clock_split_copies] ? $clock_split_copies : 0) - $before}]
  puts "eco: [llength $chosen] clock leaves over [format %.1f $limit_ps] ps, $copies buffer copies added"
  return [lsort -unique $routed]
}

# Split every buffer-driven clock leaf whose sinks span more than wide_um in x or y into parts that
# span at most span_um, by the same cut, each part driven by part_master; for the tree step, where
# the placement estimate of clock slew reads some long leaves as fast and the drivers are sized after.
# With far_um given, a leaf whose buffer stands more than far_um (x + y) from the middle of its sinks'
# box is taken too: the split moves the buffer to the middle of its first part, so that the long wire
# lies on the parent net, ahead of a buffer input, instead of ahead of the clock pins.
proc clock_split_wide_leaves {wide_um span_um part_master {far_um ""}} {
  global clock_split_copies
  set block [ord::get_db_block]
  set wide [expr {int($wide_um * [$block getDefUnits])}]
  set span [expr {int($span_um * [$block getDefUnits])}]
  set chosen {}
  set far_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![clock_split_driver_ok $net]} {
      continue
    }
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set points [lmap iterm [eco_clock_sinks $net] {eco_iterm_point $iterm}]
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set driver_point [eco_iterm_point [$net getFirstOutput]]
    set distance [expr {abs([lindex $driver_point 0] - ([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)
      + abs([lindex $driver_point 1] - ([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    if {$extent > $wide} {
      lappend chosen [list $net "spanning [format %.1f [expr {$extent / double([$block getDefUnits])}]] um"]
    } elseif {$far_um ne "" && $distance > $far_um * [$block getDefUnits]} {
      lappend chosen [list $net "driver [format %.1f [expr {$distance / double([$block getDefUnits])}]] um from its sinks"]
      incr far_count
    }
  }
  set before [expr {[info exists clock_split_copies] ? $clock_split_copies : 0}]
  foreach entry $chosen {
    lassign $entry net label
    clock_split_leaf $net $span $label $part_master
  }
  set copies [expr {([info exists clock_split_copies] ? $clock_split_copies : 0) - $before}]
  puts "clock split: [expr {[llength $chosen] - $far_count}] leaves spanning over $wide_um um,\
    $far_count with the driver over [expr {$far_um eq "" ? "(no limit)" : $far_um}] um away, $copies buffer copies added"
}
