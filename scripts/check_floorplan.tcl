# Floorplan and scan check

set failures 0

# Record one finding
proc judge {ok message} {
  global failures
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

# Settings of the flow
foreach name {CHECK_DB DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_EXCLUDE} {
  if {![info exists ::env($name)]} {
    error "the flow setting $name is missing"
  }
}
if {![file exists $::env(CHECK_DB)]} {
  error "no placed design at $::env(CHECK_DB)"
}
puts "Reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Targets of the specification
set aspect_target 1.4
set utilization_target 48.0
set utilization_tolerance 3.0
set halo_target 2.0
set pair_gap_target 4.0
set channel_limit 20.0
set signal_layers {M2 M3 M4 M5 M6 M7}
set strap_layers {M1 M2 M5 M6 M8 M9}

# Outline
puts "Outline"
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [um [$die dx]]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - $aspect_target) <= 0.02}] [format "core %.2f x %.2f um, aspect %.3f (target %.1f)" $core_width $core_height $aspect $aspect_target]
set core_setting [lmap value $::env(CORE_AREA) {format %.3f $value}]
set core_found [lmap value [list $core_left $core_bottom $core_right $core_top] {format %.3f $value}]
judge [expr {$core_setting eq $core_found}] "core area matches the flow setting ($::env(CORE_AREA))"
set die_setting [lmap value $::env(DIE_AREA) {format %.3f $value}]
set die_found [lmap value [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] {format %.3f $value}]
judge [expr {$die_setting eq $die_found}] "die area matches the flow setting ($::env(DIE_AREA))"

# Utilization
puts "Utilization"
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
# Judge only the upper bound before the tree
# The outline holds its target on the routed design, which scripts/outline.tcl judges. The tree and the
# hold buffers only add cells, so a placement above the upper bound cannot come back into it.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
judge [expr {$utilization <= $utilization_target + $utilization_tolerance}] [format "utilization %.1f%% of the core (cells %.0f um2, macros %.0f um2; at most %.0f%% before the tree, %.0f%% within %.0f points when routed)" $utilization $cell_area $macro_area [expr {$utilization_target + $utilization_tolerance}] $utilization_target $utilization_tolerance]

# Macros by bank and role
puts "Macros"
set pattern {^gen_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_(forward_lo|forward_hi|drain_lo|drain_hi|page)\.u_macro$}
set orientation_target {forward_lo R0 forward_hi MY drain_lo R0 drain_hi MY page R0}
set banks {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $pattern $name -> bank role]} {
    judge 0 "macro $name belongs to no bank"
    continue
  }
  dict set banks $bank $role $inst
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set orient [$inst getOrient]
  judge [expr {$inside && $fixed && $orient eq [dict get $orientation_target $role]}] \
    "$name is fixed inside the core at [format "(%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]]], orientation $orient"
}
judge [expr {[dict size $banks] in {3 4}}] "[dict size $banks] banks of five macros"
foreach bank [dict keys $banks] {
  judge [expr {[dict size [dict get $banks $bank]] == 5}] "bank $bank has all five macros"
}

# Overlaps and keep-outs between macros
set count [llength $macros]
set overlaps 0
for {set first 0} {$first < $count} {incr first} {
  for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    set gap_x [expr {max([um [$b xMin]] - [um [$a xMax]], [um [$a xMin]] - [um [$b xMax]])}]
    set gap_y [expr {max([um [$b yMin]] - [um [$a yMax]], [um [$a yMin]] - [um [$b yMax]])}]
    if {max($gap_x, $gap_y) < 2 * $halo_target - 0.001} {
      incr overlaps
      puts "        [[lindex $macros $first] getName] and [[lindex $macros $second] getName] are [format %.3f [expr {max($gap_x, $gap_y)}]] um apart"
    }
  }
}
judge [expr {$overlaps == 0}] "no two macros closer than their halos ($overlaps pairs)"

# Back-to-back pairs and channels
foreach copy {forward drain} {
  set rows {}
  foreach bank [lsort -integer [dict keys $banks]] {
    if {![dict exists $banks $bank ${copy}_lo] || ![dict exists $banks $bank ${copy}_hi]} {
      continue
    }
    set low [[dict get $banks $bank ${copy}_lo] getBBox]
    set high [[dict get $banks $bank ${copy}_hi] getBBox]
    set gap [expr {[um [$high xMin]] - [um [$low xMax]]}]
    judge [expr {abs($gap - $pair_gap_target) < 0.01 && [$low yMin] == [$high yMin]}] \
      [format "%s pair of bank %s stands back to back, %.3f um apart" $copy $bank $gap]
    lappend rows [list [um [$low yMin]] [um [$low yMax]]]
  }
  set rows [lsort -real -index 0 $rows]
  for {set index 1} {$index < [llength $rows]} {incr index} {
    set channel [expr {[lindex $rows $index 0] - [lindex $rows [expr {$index - 1}] 1]}]
    judge [expr {$channel >= 2 * $halo_target && $channel <= $channel_limit + 0.05}] [format "%s channel %d is %.2f um" $copy $index $channel]
  }
}
foreach bank [dict keys $banks] {
  if {[dict exists $banks $bank forward_lo]} {
    set box [[dict get $banks $bank forward_lo] getBBox]
    judge [expr {[um [$box xMin]] - $core_left <= 12.0}] "forward copies of bank $bank sit on the west band"
  }
  if {[dict exists $banks $bank drain_hi]} {
    set box [[dict get $banks $bank drain_hi] getBBox]
    judge [expr {$core_right - [um [$box xMax]] <= 12.0 && [um [$box yMin]] - $core_bottom >= 15.0}] "drain copies of bank $bank sit on the east side above the drain corner"
  }
  if {[dict exists $banks $bank page]} {
    set box [[dict get $banks $bank page] getBBox]
    judge [expr {$core_top - [um [$box yMax]] <= 10.0 && [um [$box xMin]] > $core_left + $core_width / 3.0}] "page macro of bank $bank sits in the north band, east of the west band"
  }
}

# Keep-outs around macros and room at their pins
puts "Keep-outs"
judge [expr {$::env(MACRO_ROWS_HALO_X) >= $halo_target && $::env(MACRO_ROWS_HALO_Y) >= $halo_target}] "row halo $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um (target $halo_target)"
set row_halos 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[um [$box xMax]] > [um [$keep xMin]] - $halo_target + 0.001 && [um [$box xMin]] < [um [$keep xMax]] + $halo_target - 0.001 &&
        [um [$box yMax]] > [um [$keep yMin]] - $halo_target + 0.001 && [um [$box yMin]] < [um [$keep yMax]] + $halo_target - 0.001} {
      incr row_halos
    }
  }
}
judge [expr {$row_halos == 0}] "no row within $halo_target um of a macro ($row_halos found)"

# Cells are judged once legalized, since global placement leaves them off the rows
set first_row [[lindex [$block getRows] 0] getBBox]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst $cells {
  set box [$inst getBBox]
  if {([$box yMin] - [$first_row yMin]) % $row_height || ([$box xMin] - [$first_row xMin]) % $site_width} {
    set legal 0
    break
  }
}
if {$legal} {
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[um [$box xMax]] > [um [$keep xMin]] - $halo_target + 0.001 && [um [$box xMin]] < [um [$keep xMax]] + $halo_target - 0.001 &&
          [um [$box yMax]] > [um [$keep yMin]] - $halo_target + 0.001 && [um [$box yMin]] < [um [$keep yMax]] + $halo_target - 0.001} {
        incr intruders
        if {$intruders <= 5} {
          puts "        [$inst getName] lies within the halo of [$macro getName]"
        }
      }
    }
  }
  judge [expr {$intruders == 0}] "no standard cell within $halo_target um of a macro ($intruders found)"
} else {
  puts "        cells are not legalized yet, so only the rows are judged"
}
set strip_width 5.0
set densest 0.0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set strip_left [expr {[um [$box xMin]] - $halo_target - $strip_width}]
  } else {
    set strip_left [expr {[um [$box xMax]] + $halo_target}]
  }
  set strip_right [expr {$strip_left + $strip_width}]
  set strip_bottom [um [$box yMin]]
  set strip_top [um [$box yMax]]
  set used 0.0
  foreach inst $cells {
    set cell [$inst getBBox]
    set overlap_x [expr {min([um [$cell xMax]], $strip_right) - max([um [$cell xMin]], $strip_left)}]
    set overlap_y [expr {min([um [$cell yMax]], $strip_top) - max([um [$cell yMin]], $strip_bottom)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set used [expr {$used + $overlap_x * $overlap_y}]
    }
  }
  set densest [expr {max($densest, $used / ($strip_width * ($strip_top - $strip_bottom)))}]
}
judge [expr {$densest <= 0.6}] [format "room for hold buffers: cells fill at most %.0f%% of the %.0f um beside any macro's pins (limit 60%%)" [expr {100 * $densest}] $strip_width]

# Pins by edge, layer and side
puts "Pins"
set rules {
  {ld0_* ld1_* lpa0_* lpa1_*} west {M4 M6}
  {sa0_* sa1_* spa0_* spa1_* sd0_* sd1_* rob_*} north {M5 M7}
  {dr_*} east {M4 M6}
  {ring_* scan_* clk rst_n} south {M5 M7}
}
set misplaced 0
set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {patterns edge layers} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
        set allowed $layers
        break
      }
    }
    if {$expected ne ""} {
      break
    }
  }
  set pins [$bterm getBPins]
  if {$expected eq "" || [llength $pins] != 1} {
    incr misplaced
    puts "        $name has [llength $pins] pins and edge rule '$expected'"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  set ok [expr {$edge eq $expected && $layer in $allowed}]
  if {$edge eq "south" && $x >= $die_width / 2.0} {
    set ok 0
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "        $name is on the $edge edge at ([format %.3f $x], [format %.3f $y]) on $layer, expected $expected on $allowed"
    }
  }
  dict incr counts $edge
}
judge [expr {$misplaced == 0}] "every port on its edge and layers, none on the east half of the south edge ($misplaced misplaced; $counts)"

# Routing layers
puts "Layers"
judge [expr {$::env(MIN_ROUTING_LAYER) eq [lindex $signal_layers 0] && $::env(MAX_ROUTING_LAYER) eq [lindex $signal_layers end]}] "signal routing from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set stray {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    judge 0 "supply net $net exists"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL" && [[$wire getTechLayer] getName] ni $strap_layers} {
        dict incr stray [[$wire getTechLayer] getName]
      }
    }
  }
  set pin_layers {}
  foreach bterm [$supply getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  judge [expr {[dict keys $pin_layers] eq "M9"}] "block pins of $net on M9 ([dict keys $pin_layers])"
}
judge [expr {[dict size $stray] == 0}] "supply straps only on $strap_layers ([dict keys $stray])"

# Scan flops and chains
puts "Scan"
set scan_flops {}
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[string match DFFHQN* $master]} {
    set excluded 0
    foreach exclude $::env(SCAN_EXCLUDE) {
      if {[string match $exclude [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain [$inst getName]
    }
  }
}
judge [expr {[dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops"
judge [expr {[llength $plain] == 0}] "no plain flop outside the first synchronizer stages ([llength $plain] found: [lrange $plain 0 4])"

# Loads of a net on the given pin, through buffers
proc loads_on {net pin_name} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin_name} {
        lappend found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Port that a net reaches, through buffers
proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Clock port behind a clock pin, through gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          if {[$driver findITerm $pin] ne "NULL"} {
            set next [[$driver findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set chain_count [expr {$::env(SCAN_CHAINS) + 1}]
set stitched {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    judge 0 "chain $index has its scan ports"
    continue
  }
  set heads [loads_on [$scan_in getNet] SI]
  set length 0
  set domains {}
  set clock [expr {$index < $::env(SCAN_CHAINS) ? "clk" : "ring_clk"}]
  set ok [expr {[llength $heads] == 1}]
  set inst [lindex $heads 0]
  while {$ok} {
    if {![dict exists $scan_flops [$inst getName]] || [dict exists $stitched [$inst getName]]} {
      set ok 0
      break
    }
    dict set stitched [$inst getName] $index
    incr length
    dict set domains [clock_port [[$inst findITerm CLK] getNet]] 1
    set output [[$inst findITerm QN] getNet]
    if {[reaches_port $output "scan_out\[$index\]"]} {
      break
    }
    set next [loads_on $output SI]
    if {[llength $next] != 1} {
      set ok 0
      break
    }
    set inst [lindex $next 0]
  }
  judge [expr {$ok && [dict keys $domains] eq $clock}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through $length scan flops on [dict keys $domains]"
}
judge [expr {[dict size $stitched] == [dict size $scan_flops]}] "every scan flop on exactly one chain ([dict size $stitched] of [dict size $scan_flops])"
set unenabled 0
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled [loads_on $scan_enable SE]
foreach inst $enabled {
  if {[dict exists $scan_flops [$inst getName]]} {
    incr unenabled -1
  }
}
incr unenabled [dict size $scan_flops]
judge [expr {$unenabled == 0}] "scan_en reaches every scan enable ($unenabled missed)"

# Verdict
if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
