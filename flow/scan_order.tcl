# Scan chain order by clock leaf

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count [expr {$::env(SCAN_CHAINS) + 1}]

# Order flops so that neighbours share a clock leaf
# Leaves are cut into slices by x. Each slice runs up its west half and down its east half, band by
# band, and the whole sequence is then cut into chains of equal length, which end near the south edge.
# Within a band the leaves go from late to early clock, so that a step to the next leaf needs no hold
# buffer. Only the step into the next band can go to a later clock.
proc leaf_order {flops count band_height} {
  foreach entry $flops {
    lassign $entry inst x y leaf latency
    lappend members($leaf) $entry
  }
  set leaves {}
  foreach leaf [array names members] {
    set x_sum 0.0
    set y_sum 0.0
    set latency_sum 0.0
    foreach entry $members($leaf) {
      set x_sum [expr {$x_sum + [lindex $entry 1]}]
      set y_sum [expr {$y_sum + [lindex $entry 2]}]
      set latency_sum [expr {$latency_sum + [lindex $entry 4]}]
    }
    set size [llength $members($leaf)]
    set y [expr {$y_sum / $size}]
    lappend leaves [list $leaf [expr {$x_sum / $size}] $y $size [expr {$latency_sum / $size}] \
      [expr {int($y / $band_height)}]]
  }

  set slice_size [expr {[llength $flops] / double($count)}]
  set placed 0
  set slices [lrepeat $count {}]
  foreach leaf [lsort -real -index 1 $leaves] {
    set index [expr {min($count - 1, int(($placed + [lindex $leaf 3] / 2.0) / $slice_size))}]
    lset slices $index [concat [lindex $slices $index] [list $leaf]]
    incr placed [lindex $leaf 3]
  }

  set sequence {}
  foreach slice $slices {
    set half [expr {[llength $slice] / 2}]
    foreach part [list [lrange $slice 0 [expr {$half - 1}]] [lrange $slice $half end]] \
        direction {-increasing -decreasing} {
      foreach leaf [lsort -integer $direction -index 5 [lsort -real -decreasing -index 4 $part]] {
        foreach entry [lsort -real $direction -index 2 $members([lindex $leaf 0])] {
          lappend sequence [lindex $entry 0]
        }
      }
    }
  }

  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {int(round($index * [llength $sequence] / double($count)))}]
    set last [expr {int(round(($index + 1) * [llength $sequence] / double($count))) - 1}]
    lappend chains [lrange $sequence $first $last]
  }
  return $chains
}

# Loads of a net, through the buffers that repair put on it
# Repair before the tree can buffer a flop output that feeds the next scan input. The port buffers of
# the chains are loads in their own right.
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match scan_*_buffer [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[buffered_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Trace the chains as stitched after global placement
set core_flops {}
set ring_flops {}
set changes_before 0
for {set index 0} {$index < $chain_count} {incr index} {
  set head [$block findInst "scan_in_${index}_buffer"]
  set tail [$block findInst "scan_out_${index}_buffer"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    error "chain $index has no port buffers"
  }
  set net [[$head findITerm Y] getNet]
  set previous_leaf ""
  while {1} {
    set scan_inputs {}
    foreach iterm [buffered_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $iterm
      }
    }
    if {![llength $scan_inputs]} {
      break
    }
    if {[llength $scan_inputs] != 1} {
      error "net [$net getName] feeds [llength $scan_inputs] scan inputs"
    }
    set inst [[lindex $scan_inputs 0] getInst]
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        error "[$inst getName] is excluded from scan but sits on chain $index"
      }
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr changes_before
    }
    set previous_leaf $leaf
    set box [$inst getBBox]
    set latency [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $leaf $latency]
    if {$index < $::env(SCAN_CHAINS)} {
      lappend core_flops $entry
    } else {
      lappend ring_flops $entry
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[$tail findITerm A] ni [buffered_loads $net]} {
    error "chain $index does not end at scan_out\[$index\]"
  }
}

# Every scan flop must sit on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [llength $core_flops] + [llength $ring_flops]} {
  error "the chains hold [expr {[llength $core_flops] + [llength $ring_flops]}] of $scan_flops scan flops"
}

set band_height 20.0
set chains [concat [leaf_order $core_flops $::env(SCAN_CHAINS) $band_height] \
  [leaf_order $ring_flops 1 $band_height]]

# Relink each chain between its port buffers
set changes_after 0
set index 0
foreach chain $chains {
  set previous [[[$block findInst "scan_in_${index}_buffer"] findITerm Y] getNet]
  set previous_leaf ""
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr changes_after
    }
    set previous_leaf $leaf
  }
  set output [[$block findInst "scan_out_${index}_buffer"] findITerm A]
  $output disconnect
  $output connect $previous
  puts "Chain $index: [llength $chain] flops"
  incr index
}
puts "Scan order: clock leaf changes along the chains $changes_before before, $changes_after after"

# Remove the repair buffers that drove only a scan input
set unloaded 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match scan_*_buffer [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] > 1} {
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr unloaded
}
puts "Scan order: $unloaded buffers without loads removed"
