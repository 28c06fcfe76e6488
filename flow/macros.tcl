# Macro placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# Sort the macros by bank and role
set banks {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pattern {^gen_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_(forward_lo|forward_hi|drain_lo|drain_hi|page)\.u_macro$}
  if {![regexp $pattern [$inst getName] -> bank role]} {
    error "macro [$inst getName] belongs to no bank"
  }
  dict set banks $bank $role $inst
  lappend macros $inst
  set master [$inst getMaster]
}
set bank_list [lsort -integer [dict keys $banks]]
set bank_count [llength $bank_list]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
puts "Placing [llength $macros] macros in $bank_count banks"

# Place one macro and fix it
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Forward copies on the west band
# Each pair stands back to back: the low half R0 with its pins facing west, the high half
# mirrored with its pins facing east. The pairs are stacked with channels of at most 20 um.
set edge_inset 10.0
set pair_gap 4.0
set channel [expr {min(20.0, ($core_top - $core_bottom - 12.0 - $bank_count * $height) / ($bank_count - 1))}]
set stack [expr {$bank_count * $height + ($bank_count - 1) * $channel}]
set bottom [expr {$core_bottom + ($core_top - $core_bottom - $stack) / 2.0}]
set low_x [expr {$core_left + $edge_inset}]
set high_x [expr {$low_x + $width + $pair_gap}]
foreach bank $bank_list {
  set y [expr {$bottom + $bank * ($height + $channel)}]
  put [dict get $banks $bank forward_lo] $low_x $y R0
  put [dict get $banks $bank forward_hi] $high_x $y MY
}

# Drain copies on the east side, stacked up from the south-east corner
# The lowest 16 um stay free for the drain output registers and the dr_ready enable tree.
# The channels are 10 um, or less where four banks would not fit below the north edge.
set drain_channel [expr {min(10.0, ($core_top - $core_bottom - 22.0 - $bank_count * $height) / ($bank_count - 1))}]
set high_x [expr {$core_right - $edge_inset - $width}]
set low_x [expr {$high_x - $pair_gap - $width}]
foreach bank $bank_list {
  set y [expr {$core_bottom + 16.0 + $bank * ($height + $drain_channel)}]
  put [dict get $banks $bank drain_lo] $low_x $y R0
  put [dict get $banks $bank drain_hi] $high_x $y MY
}

# Page macros in a row in the north band, west of the drain column, pins facing west
set page_gap 12.0
set y [expr {$core_top - 6.0 - $height}]
foreach bank $bank_list {
  set x [expr {$low_x - ($bank + 1) * ($width + $page_gap)}]
  put [dict get $banks $bank page] $x $y R0
}

# Keep room for hold buffers at the pins
# A partial blockage beside each pin edge holds the placer to half density there.
set keep_out 2.0
set pin_strip 5.0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] / $dbu}]
  set right [expr {[$box xMax] / $dbu}]
  set lower [expr {[$box yMin] / $dbu}]
  set upper [expr {[$box yMax] / $dbu}]
  if {[$macro getOrient] eq "R0"} {
    set region [list [expr {$left - $keep_out - $pin_strip}] $lower [expr {$left - $keep_out}] $upper]
  } else {
    set region [list [expr {$right + $keep_out}] $lower [expr {$right + $keep_out + $pin_strip}] $upper]
  }
  create_blockage -region $region -max_density 50
}
