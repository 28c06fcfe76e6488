# Scan chain trace

proc fail {reason} {
  puts "TRACE FAIL $reason"
  exit 1
}

# Driver of a net: an output pin, an input port, or nothing
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_cache
  set visited {}
  while {1} {
    set key [$net getName]
    if {[info exists clock_cache($key)]} {
      set port $clock_cache($key)
      break
    }
    lappend visited $key
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set port $driver
      break
    }
    if {$kind eq "none" || [llength $visited] > 64} {
      set port ""
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set next [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set next [$inst findITerm A]
    } else {
      set port ""
      break
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      set port ""
      break
    }
  }
  foreach key $visited {
    set clock_cache($key) $port
  }
  return $port
}

# Port behind a net, through buffers only
proc buffered_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Read the database
foreach name {CHECK_DB CHECK_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(CHECK_DB)]} {
  fail "no database at $::env(CHECK_DB)"
}
puts "Reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Write the netlist and the cells it uses
set netlist $::env(CHECK_OUT)/netlist.v
write_verilog $netlist
puts "Netlist written to $netlist"
set masters {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr masters $master
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
}
set channel [open $::env(CHECK_OUT)/masters.txt w]
puts $channel [join [lsort [dict keys $masters]] "\n"]
close $channel
puts "Scan flops in the netlist: $scan_flops"

# Follow each chain back from its scan output
set chain_file [open $::env(CHECK_OUT)/chains.txt w]
set on_chains 0
set problems {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_out getNet]
  set flops {}
  set inverters 0
  set head ""
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set head $driver
      break
    }
    if {$kind eq "none"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {[info exists on_chain([$inst getName])]} {
        lappend problems "chain $index meets [$inst getName] a second time"
        break
      }
      set on_chain([$inst getName]) $index
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      lappend problems "chain $index passes through [$inst getName] ($master)"
      break
    }
  }
  set length [llength $flops]
  incr on_chains $length
  if {$head ne "scan_in\[$index\]"} {
    lappend problems "chain $index does not start at scan_in\[$index\] (found '$head' after $length flops)"
    continue
  }
  if {$length == 0} {
    lappend problems "chain $index holds no flop"
    continue
  }

  # Check clock domain and scan enable of every flop
  set domains {}
  set enables 0
  foreach inst $flops {
    dict incr domains [clock_port [[$inst findITerm CLK] getNet]]
    if {[buffered_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr enables
    }
  }
  if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] eq ""} {
    lappend problems "chain $index mixes clock domains ($domains)"
    continue
  }
  if {$enables} {
    lappend problems "chain $index has $enables flops whose SE is not scan_en"
  }
  set clock [lindex [dict keys $domains] 0]

  # Each flop passes its inverted output on, so the chain inverts once a flop
  set invert [expr {($length + $inverters) % 2}]
  puts [format "  chain %d: %d flops, %d inverters, %s, clock %s" $index $length $inverters \
    [expr {$invert ? "inverting" : "not inverting"}] $clock]
  puts $chain_file "$index $length $invert $clock"
}
close $chain_file

if {$index == 0} {
  lappend problems "the design has no scan_out ports"
}
if {$on_chains != $scan_flops} {
  lappend problems "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}
if {[llength $problems]} {
  fail [join $problems "; "]
}
puts "TRACE PASS $index chains, $on_chains flops"
