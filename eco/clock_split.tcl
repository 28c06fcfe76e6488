# Split of slow clock leaves on the routed database

# Sign-off holds the clock pins of registers and macros to 60 ps at the typical corner. In run r12
# 27 pins on eight leaf nets missed it after extraction (98.7 ps at worst): nets of small gated
# branches whose sinks lie 56 to 107 um apart, four of them already driven by the largest buffer.
# Their slew is the wire's, so only a shorter net helps. Each such leaf is cut in parts of at most
# eco_split_span um by halving its sinks along the longer side, and every part gets a copy of the
# leaf's buffer on the same parent net, placed at the middle of its sinks. The tree keeps its
# number of stages, so insertion delay and the other leaves stay as they are; the parent net takes
# one more buffer input per part.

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

# Split every buffer-driven clock leaf whose worst sink slew is over limit_ps; returns the nets
# whose wiring is to be routed again: each split leaf, its parts and the parent nets
proc eco_split_clock_leaves {limit_ps span_um} {
  set block [ord::get_db_block]
  set span [expr {int($span_um * [$block getDefUnits])}]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [eco_clock_sinks $net]] < 2} {
      continue
    }
    set slew [eco_clock_sink_slew $net]
    if {$slew > $limit_ps} {
      lappend chosen [list $net $slew]
    }
  }

  set routed {}
  set copies 0
  foreach entry $chosen {
    lassign $entry net slew
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      puts "eco: clock leaf [$net getName] at [format %.1f $slew] ps is driven by [$master getName], not a buffer; left"
      continue
    }
    set input [$inst findITerm A]
    set parent [$input getNet]
    set entries [lmap iterm [eco_clock_sinks $net] {concat [eco_iterm_point $iterm] [list $iterm]}]
    set parts [eco_cut_sinks $entries $span]
    puts "eco: clock leaf [$net getName], [llength $entries] sinks at [format %.1f $slew] ps,\
      [$master getName], in [llength $parts] parts"
    lappend routed [$net getName] [$parent getName]
    set number 0
    foreach part $parts {
      set x [expr {round([tcl::mathop::+ {*}[lmap e $part {lindex $e 0}]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap e $part {lindex $e 1}]] / double([llength $part]))}]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if {[incr number] == 1} {
        # The leaf's own buffer drives the first part from its middle
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        continue
      }
      set name "clksplit_[incr copies]"
      set copy [odb::dbInst_create $block $master $name]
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
  }
  puts "eco: [llength $chosen] clock leaves over [format %.1f $limit_ps] ps, $copies buffer copies added"
  return [lsort -unique $routed]
}
