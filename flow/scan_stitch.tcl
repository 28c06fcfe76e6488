# Scan chain stitching

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Clock port behind a clock pin, through gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops for short chains
# The flops are cut into slices by x; each chain runs up the west half of its slice and down the east half.
proc chain_order {flops count} {
  set by_x [lsort -real -index 1 $flops]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set slice [lrange $by_x [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set half [expr {[llength $slice] / 2}]
    set up [lsort -real -increasing -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $slice $half end]]
    lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
  }
  return $chains
}

# Buffer placed at a port
proc port_buffer {bterm name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove a net that drives nothing, and the cells that fed only it
proc remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
}

# Sort the scan flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk      { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default  { error "scan flop [$inst getName] is clocked by neither clk nor ring_clk" }
  }
}
set chains [concat [chain_order $core_flops $::env(SCAN_CHAINS)] [chain_order $ring_flops 1]]

# Stitch each chain between its ports
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $index has no scan ports"
  }

  # Drive the head from a buffer at scan_in
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $port_net
  }
  set buffer [port_buffer $scan_in "scan_in_${index}_buffer"]
  set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous

  # Link each flop to the output of the one before
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive scan_out from a buffer on the tail, and drop the constant that held it low
  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_dead $old_net
  set buffer [port_buffer $scan_out "scan_out_${index}_buffer"]
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  puts "Chain $index: [llength $chain] flops"
  incr index
}
