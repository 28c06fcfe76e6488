# Clock edge repair

# Upsize the drivers of slow clock nets
# Sign-off holds the clock pins of registers and macros to 60 ps at the typical corner, about 78 ps at
# the slow one. The tree builder sizes its leaves for capacitance only, and in run r10 left 37 such pins
# between 60 and 77 ps after extraction. Each driver whose slowest register or macro pin is over 70 ps
# here steps up one size, and again if that is not enough.
set clock_slew_limit 70.0
set ::ladders {
  {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
set db [ord::get_db]
set block [ord::get_db_block]

proc next_size {master_name} {
  foreach ladder $::ladders {
    set index [lsearch -exact $ladder $master_name]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [lindex $ladder [expr {$index + 1}]]
    }
  }
  return ""
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || !([$master isSequential] || [$master isBlock])} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
    if {$pin eq ""} {
      error "clock_slew: no timing pin for [$iterm getName]"
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set upsized 0
  set stuck 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[worst_sink_slew $net] <= $clock_slew_limit} {
      continue
    }
    set inst [$driver getInst]
    set bigger [next_size [[$inst getMaster] getName]]
    if {$bigger eq ""} {
      incr stuck
      continue
    }
    $inst swapMaster [$db findMaster $bigger]
    incr upsized
  }
  puts "Clock slew round $round: $upsized drivers upsized, $stuck at their largest size"
  if {$upsized == 0} {
    break
  }
}
estimate_parasitics -placement
