# Pin orders for the neighbouring blocks

foreach name {PIN_ORDER_DB PIN_ORDER_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin_order: $name is not set"
    exit 1
  }
}
set database $::env(PIN_ORDER_DB)
set out_dir $::env(PIN_ORDER_DIR)
if {![file exists $database]} {
  puts "pin_order: no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
puts "pin_order: reading [llength [$block getBTerms]] ports of $database"

# Neighbours and the ports that face each of them
set neighbours {
  load_pipes    {ld0_* ld1_* lpa0_* lpa1_*}                     "load pipes"
  store_pipes   {sa0_* sa1_* spa0_* spa1_* sd0_* sd1_* rob_*}   "store pipes and reorder buffer"
  l1_data_cache {dr_*}                                          "L1 data cache"
  ring          {ring_*}                                        "register ring"
}

# Edge and place of each pin
proc pin_place {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list west $x] [list east [expr {$die_width - $x}]] \
    [list south $y] [list north [expr {$die_height - $y}]]]
  set edge [lindex [lsort -integer -index 1 $distances] 0 0]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  return [list $edge $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Write one file for each neighbour, pins sorted along each edge
# West and east edges run from south to north, north and south edges from west to east.
file mkdir $out_dir
foreach {neighbour patterns title} $neighbours {
  set rows {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [pin_place $bterm] edge layer x y
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] $layer $x $y]
        break
      }
    }
  }
  set path [file join $out_dir $neighbour.txt]
  set channel [open $path w]
  puts $channel "# Pins of stb facing the $title"
  puts $channel "# Written by scripts/pin_order.tcl from [file tail [file dirname $database]]/[file tail $database]"
  puts $channel "# Coordinates in um from the lower left corner of the die, [format %.3f [ord::dbu_to_microns $die_width]] x [format %.3f [ord::dbu_to_microns $die_height]] um"
  puts $channel [format "%-22s %-6s %-6s %5s %-5s %9s %9s" pin dir edge order layer x y]
  set count 0
  foreach edge {west north east south} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row - - name direction layer x y
      puts $channel [format "%-22s %-6s %-6s %5d %-5s %9.3f %9.3f" $name $direction $edge [incr order] $layer $x $y]
      incr count
    }
  }
  close $channel
  puts "pin_order: $count pins written to $path"
}
