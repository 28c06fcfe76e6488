# Clock gates ahead of the clock tree

# Upsize the gates of the macro clock pins
# Each macro clock pin loads its gate with 25 fF, which an ICGx1 drives in about 140 ps at the slow
# corner. The tree builder leaves these one-pin nets unbuffered and would pad every other branch to match.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_clock [[$inst findITerm GCLK] getNet]
  if {$gated_clock eq "NULL"} {
    continue
  }
  foreach iterm [$gated_clock getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster $strong_gate
      incr upsized
      break
    }
  }
}
puts "Clock gates upsized for macro clock pins: $upsized"
