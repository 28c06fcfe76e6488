# Hold class of the closure ECO, on the routed database

# Flat timing of a chip can read hold inside a block 4 to 6 ps worse than the block timed alone, so
# the block keeps a hold slack of at least 6 ps at every corner (signoff/stb.toml, goal on
# hold_slack_ns). The class reads sign-off's extraction of the database that the clock class wrote,
# so that its timing of every unchanged net is sign-off's, and puts buffers on the data side of
# the endpoints under ECO_HOLD_MARGIN at the fast corner. repair_timing inserts them at the loads
# of the data nets only, and keeps setup slack at the slow corner at or above 0; the tree's nets
# and cells stay as they are.

# Endpoints with a hold slack under limit ps at the fast corner; returns a list of
# {slack endpoint startpoint} by slack, the worst path to each endpoint
proc eco_hold_endpoints {limit} {
  set result {}
  foreach path [find_timing_paths -path_delay min -corner fast -endpoint_path_count 1 \
                  -group_path_count 100000 -slack_max $limit] {
    lappend result [list [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  return [lsort -real -index 0 $result]
}

# Count the endpoints under +6, from +6 to +10 and from +10 to +12 ps, by the class of their start:
# an input port, or a register or macro
proc eco_report_hold_classes {label} {
  set paths [eco_hold_endpoints 12]
  array set count {}
  foreach class {input register} {
    foreach band {under6 to10 to12} {
      set count($class,$band) 0
    }
  }
  foreach entry $paths {
    lassign $entry slack endpoint startpoint
    set class [expr {[llength [get_ports -quiet $startpoint]] ? "input" : "register"}]
    if {$slack < 6} {
      set band under6
    } elseif {$slack < 10} {
      set band to10
    } else {
      set band to12
    }
    incr count($class,$band)
  }
  puts "eco: hold at the fast corner $label, endpoints under +6 / +6 to +10 / +10 to +12 ps:"
  foreach class {input register} {
    puts [format "eco:   from %-8s %4d %4d %4d" $class $count($class,under6) $count($class,to10) \
      $count($class,to12)]
  }
  foreach entry [lrange $paths 0 19] {
    puts [format "eco:   %+6.1f ps  %s  from %s" {*}$entry]
  }
}

# Repair hold to margin ps at the fast corner, and list the endpoints that were under it with
# their slack before and after, the new nets estimated from placement: the run record compares
# these figures with sign-off's extraction of the result
proc eco_repair_hold {margin} {
  eco_report_hold_classes "before the hold class"
  set repaired [eco_hold_endpoints $margin]
  repair_timing -hold -hold_margin $margin -verbose
  if {[info exists ::env(ECO_HOLD_STEPS)] && $::env(ECO_HOLD_STEPS) ne ""} {
    eco_repair_hold_steps $margin $::env(ECO_HOLD_STEPS)
  }
  if {[info exists ::env(ECO_HOLD_AT_LOADS)] && $::env(ECO_HOLD_AT_LOADS) eq "1"} {
    eco_place_hold_cells_at_loads
  }
  eco_report_hold_classes "after the hold class, on the extraction and the estimates of the new nets"
  puts "eco: [llength $repaired] endpoints under +$margin ps before the hold class, slack before and after:"
  foreach entry $repaired {
    lassign $entry before endpoint startpoint
    set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $endpoint]] 0]
    puts [format "eco:   %+6.1f  %+6.1f ps  %s  from %s" $before [get_property $path slack] $endpoint $startpoint]
  }
}

# Smaller hold steps where setup is short. repair_timing inserts one buffer cell, the one with the
# most hold delay per area (HB4xp67_ASAP7_75t_R, 40 to 60 ps), and only where the endpoint's setup
# slack at the slow corner exceeds that cell's delay: an endpoint whose setup is shorter keeps its
# hold miss. With ECO_HOLD_STEPS, a list of smaller buffer cells from the largest down, each
# endpoint still under margin ps after the first repair is repaired again with each cell in turn,
# every other buffer cell set dont_use for that pass, so that a short path gets a step that its
# setup slack can take. Release 1.1 leaves ECO_HOLD_STEPS unset, and its hold class is as before.
proc eco_repair_hold_steps {margin cells} {
  set buffers [get_lib_cells -quiet {*/BUF* */HB*}]
  if {[llength $buffers] == 0} {
    error "eco: no buffer cells found for the hold steps"
  }
  foreach cell $cells {
    if {[llength [get_lib_cells -quiet */$cell]] == 0} {
      error "eco: hold step $cell is not a library cell"
    }
  }
  foreach cell $cells {
    set left [eco_hold_endpoints $margin]
    if {[llength $left] == 0} {
      puts "eco: hold step $cell not needed, no endpoint under +$margin ps"
      break
    }
    puts "eco: [llength $left] endpoints under +$margin ps, repaired with the hold step $cell:"
    foreach entry $left {
      lassign $entry slack endpoint startpoint
      set object [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]
      set setup [lindex [find_timing_paths -path_delay max -corner slow -to $object] 0]
      set setup_slack [expr {$setup eq "" ? "none" : [format %+.1f [get_property $setup slack]]}]
      puts [format "eco:   hold %+6.1f ps, setup at the slow corner %s ps  %s" $slack $setup_slack $endpoint]
    }
    set before [llength [get_cells -quiet -filter "ref_name == $cell" *]]
    set_dont_use $buffers
    unset_dont_use [get_lib_cells */$cell]
    repair_timing -hold -hold_margin $margin -verbose
    # The ECO session sets no dont_use (flow/eco.tcl reads the database without the flow's list),
    # so every buffer cell is usable again after the pass
    unset_dont_use $buffers
    set after [llength [get_cells -quiet -filter "ref_name == $cell" *]]
    puts "eco: hold step $cell: [expr {$after - $before}] cells added"
  }
}

# Hold cells at their loads. repair_timing places a hold cell halfway between the driver and the
# first load, so the weak cell drives half the net's wire: in run r22 an HB4xp67 at x = 52 um drove
# two registers at x = 101 um, with 330 ps of slew at SS against the 320 ps limit, where its
# estimate had shown none. With ECO_HOLD_AT_LOADS = 1 every cell that the class added is moved to
# the middle of its loads, so that the original driver, which drove the whole net before, drives
# the long wire and the hold cell a short one; the ECO's legalization then places it on a site.
proc eco_place_hold_cells_at_loads {} {
  global eco_before
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists eco_before([$inst getName])]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
    $inst setLocation $x $y
    incr moved
  }
  puts "eco: $moved hold cells moved to the middle of their loads"
}
