# Repeaters on the late branches of the clock tree, on the routed database

# The own skew check (scripts/clock_skew.tcl) holds the spread of clk's arrivals at register and
# macro clock pins to 80 ps at each corner, without derates. In run r14, after the closure ECO, it read
# 84.3 ps at SS: the eight latest sinks (up to 335.9 ps, against an earliest of 251.6) hung on two
# mid-tree nets, the drain's read clock and a lookup pipe's stage-1 clock, whose buffer stands 85 to
# 100 um from a few of its loads. The tree-step split (eco/clock_split.tcl) had put leaf parts near
# their sinks, far from that buffer, and the wire to them took 38 to 62 ps and left 120 to 195 ps of
# slew at their inputs, which slowed the next buffer too. The sinks behind those far loads had over
# 500 ps of setup slack and 45 ps of hold slack at SS, and the paths that they launch 17.9 ps at FF.
# Each group of far loads gets a copy of the net's buffer: half-way along the net from its buffer
# to the group, or, where the parent net's buffer stands clearly nearer the group, beside the net's
# buffer on the parent net, half-way from the parent's buffer to the group, so that the group skips
# the detour through the net's buffer without a stage more.

# Arrival (ps, latest rising) of clk at each register clock pin and macro clock pin, as the own
# skew check takes them; returns a list of {arrival pin}
proc eco_clock_arrivals {} {
  set pins [get_pins -of_objects [get_cells -hier *] -filter "is_register_clock"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  set arrivals {}
  foreach pin $pins {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  if {[llength $arrivals] == 0} {
    error "eco: clk reaches no register or macro clock pin"
  }
  return [lsort -real -index 0 $arrivals]
}

# Clock nets that make sinks late: for every sink later than the earliest by more than skew_ps,
# the buffer-driven net on its path from the last clock gate whose wire delay, from the buffer's
# output to the path's load pin, is largest, if that delay is over wire_ps. Nets in exclude (the
# leaves that the slew split takes, and their parent nets) are passed over.
proc eco_late_clock_branches {skew_ps wire_ps exclude} {
  set exclude [lmap name $exclude {string map {\\ {}} $name}]
  set arrivals [eco_clock_arrivals]
  set earliest [lindex $arrivals 0 0]
  set limit [expr {$earliest + $skew_ps}]
  puts [format "eco: clk arrives from %.1f ps (%s) to %.1f ps (%s); sinks later than %.1f ps:" \
    $earliest [get_full_name [lindex $arrivals 0 1]] [lindex $arrivals end 0] \
    [get_full_name [lindex $arrivals end 1]] $limit]
  set chosen {}
  foreach entry $arrivals {
    lassign $entry arrival sink
    if {$arrival <= $limit} {
      continue
    }
    set pin $sink
    set best ""
    set best_wire 0.0
    while {1} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} {
        break
      }
      set wire [expr {[get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]
      set name [get_full_name $net]
      if {$wire > $best_wire && [lsearch -exact $exclude $name] < 0} {
        set best $name
        set best_net $net
        set best_wire $wire
      }
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    }
    if {$best ne "" && $best_wire > $wire_ps} {
      puts [format "  %.1f ps at %s: wire of %.1f ps on %s" $arrival [get_full_name $sink] $best_wire $best]
      lappend chosen [[sta::sta_to_db_net $best_net] getName]
    } else {
      puts [format "  %.1f ps at %s: no wire over %.1f ps on its path outside the slew split" \
        $arrival [get_full_name $sink] $wire_ps]
    }
  }
  return [lsort -unique $chosen]
}

# Give the far loads of one buffer-driven clock net a repeater: the loads whose wire delay is at
# least three quarters of the net's largest and which stand at least half as far (x + y) from the
# buffer as the farthest load (a near load can read a long delay from the far loads' wire, and a
# repeater would only add a stage to it), cut into groups of at most span_um. Each group gets a copy
# of the net's buffer, on the parent net half-way from the parent's buffer to the group's middle if
# that buffer is nearer the group by a fifth than the net's own (trial T2 of run r15: a repeater on
# the lookup net itself waited 27 ps for that net's wire), else on the net half-way from its buffer.
# Returns the nets whose wiring is new: the net, each repeater's net and any parent net that took one.
proc eco_repeat_clock_branch {name span_um} {
  global clock_repeat_count
  if {![info exists clock_repeat_count]} {
    set clock_repeat_count 0
  }
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set driver_iterm [$net getFirstOutput]
  set driver [$driver_iterm getInst]
  set master [$driver getMaster]
  set driver_arrival [get_property [get_pins [string map {\\ {}} [$driver_iterm getName]]] arrival_max_rise]
  set loads {}
  set largest 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [string map {\\ {}} [$iterm getName]]]
    set wire [expr {[get_property $pin arrival_max_rise] - $driver_arrival}]
    set largest [expr {max($largest, $wire)}]
    lappend loads [list $wire $iterm]
  }
  lassign [eco_iterm_point $driver_iterm] driver_x driver_y
  set farthest 0
  foreach load $loads {
    lassign [eco_iterm_point [lindex $load 1]] x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set entries {}
  foreach load $loads {
    lassign $load wire iterm
    lassign [eco_iterm_point $iterm] x y
    if {$wire >= 0.75 * $largest && abs($x - $driver_x) + abs($y - $driver_y) >= 0.5 * $farthest} {
      lappend entries [list $x $y $iterm]
    }
  }
  set span [expr {int($span_um * [$block getDefUnits])}]
  set groups [eco_cut_sinks $entries $span]
  puts [format "eco: %s (%s, %d loads, wire up to %.1f ps): %d far loads in %d groups" $name \
    [$master getName] [llength $loads] $largest [llength $entries] [llength $groups]]
  set routed [list $name]
  set parent [[$driver findITerm A] getNet]
  set grand "NULL"
  if {$parent ne "NULL" && [$parent getFirstOutput] ne "NULL"} {
    set grand [$parent getFirstOutput]
    lassign [eco_iterm_point $grand] grand_x grand_y
  }
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap e $group {lindex $e 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap e $group {lindex $e 1}]] / double([llength $group]))}]
    set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set repeater_name "clkrepeat_[incr clock_repeat_count]"
    set repeater [odb::dbInst_create $block $master $repeater_name]
    set repeater_net [odb::dbNet_create $block "${repeater_name}_net"]
    $repeater_net setSigType CLOCK
    if {$grand ne "NULL" && abs($x - $grand_x) + abs($y - $grand_y) < 0.8 * $to_driver} {
      # The parent net's buffer stands nearer the group: the copy goes beside the net's buffer,
      # on the parent net, half-way from the parent's buffer to the group, and the group keeps its
      # number of stages
      set x [expr {($x + $grand_x) / 2}]
      set y [expr {($y + $grand_y) / 2}]
      [$repeater findITerm A] connect $parent
      lappend routed [$parent getName]
      set kind "on the parent net [$parent getName]"
    } else {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
      [$repeater findITerm A] connect $net
      set kind "on the net"
    }
    [$repeater findITerm Y] connect $repeater_net
    foreach e $group {
      set iterm [lindex $e 2]
      $iterm disconnect
      $iterm connect $repeater_net
    }
    $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    set units [expr {double([$block getDefUnits])}]
    puts [format "  %s %s at (%.1f, %.1f) um drives %s" $repeater_name $kind [expr {$x / $units}] \
      [expr {$y / $units}] [join [lmap e $group {[[lindex $e 2] getInst] getName}] ", "]]
    lappend routed [$repeater_net getName]
  }
  return [lsort -unique $routed]
}

# The leaves that the slew split (eco_split_clock_leaves) will take, and their parent nets, by the
# same test; the repeaters leave them to the split
proc eco_slow_leaf_nets {limit_ps} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![clock_split_driver_ok $net]} {
      continue
    }
    if {[eco_clock_sink_slew $net] > $limit_ps} {
      lappend names [$net getName]
      set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
      if {$parent ne "NULL"} {
        lappend names [$parent getName]
      }
    }
  }
  return $names
}
