# Clock tree delay buffer trim and pad

# The tree builder balances the average arrival of each branch, and the delay buffers that it adds
# above the clock gates overshoot by up to one buffer. A delay buffer is removed where its branch
# ends late and stays within the spread goal of the earliest sink without it.
set spread_goal 60.0
set block [ord::get_db_block]

# Sink pins below a clock net, through clock buffers and gates
# The dummy loads that the tree builder adds for balance (clkload) are no sinks.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Latest rising arrival of a pin at the slow corner
proc late_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

set clock_net [[$block findBTerm clk] getNet]
set removed 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set all_sinks [clock_sinks $clock_net]
  set earliest [tcl::mathfunc::min {*}[lmap sink $all_sinks {late_arrival $sink}]]

  # Rank the delay buffers by their latest sink
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm Y] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set arrivals [lmap sink $sinks {late_arrival $sink}]
    set delay [expr {[late_arrival "[$inst getName]/Y"] - [late_arrival "[$inst getName]/A"]}]
    lappend candidates [list $inst [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals] $delay $sinks]
  }

  # Remove buffers on separate branches, so that each choice holds while the others go
  array unset taken
  set batch 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst latest lowest delay sinks
    if {$latest - $earliest <= $spread_goal || $lowest - $delay < $earliest} {
      continue
    }
    set overlap 0
    foreach sink $sinks {
      if {[info exists taken($sink)]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      continue
    }
    foreach sink $sinks {
      set taken($sink) 1
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr batch
  }
  puts [format "Clock trim pass %d: earliest %.1f ps, %d delay buffers removed" $pass $earliest $batch]
  if {!$batch} {
    break
  }
  incr removed $batch
  estimate_parasitics -placement
}
puts "Clock trim: $removed delay buffers removed"

# Pad the clock gates whose branch ends early
# The trim leaves the branches that the tree builder padded too little. A clock buffer ahead of such a
# gate lifts its branch, as long as the branch then still ends before the latest sink.
set pad_master BUFx24_ASAP7_75t_SL
set pad_delay 25.0
set padded 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set all_sinks [clock_sinks $clock_net]
  set arrivals [lmap sink $all_sinks {late_arrival $sink}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set batch 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set branch_arrivals [lmap sink $sinks {late_arrival $sink}]
    set branch_latest [tcl::mathfunc::max {*}$branch_arrivals]
    set branch_earliest [tcl::mathfunc::min {*}$branch_arrivals]
    if {$latest - $branch_earliest <= $spread_goal || $branch_latest + $pad_delay > $latest} {
      continue
    }
    set location [$inst getLocation]
    insert_buffer -buffer_cell $pad_master -load_pins [get_pins "[$inst getName]/CLK"] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name "clock_pad_$padded" -net_name "clock_pad_net_$padded"
    incr padded
    incr batch
  }
  puts [format "Clock pad pass %d: latest %.1f ps, %d clock gates padded" $pass $latest $batch]
  if {!$batch} {
    break
  }
  estimate_parasitics -placement
}
puts "Clock pad: $padded clock gates padded"
