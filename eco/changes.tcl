# Cell changes and net lists of an ECO

# Record the master and place of every cell
proc eco_record_cells {} {
  global eco_before
  array unset eco_before
  foreach inst [[ord::get_db_block] getInsts] {
    set eco_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Tell whether two masters differ only in threshold voltage, which keeps every pin in place
proc eco_same_footprint {name other} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} name
  regsub {_ASAP7_75t_(L|R|SL)$} $other {} other
  return [expr {$name eq $other}]
}

# Legalize new, resized and moved cells while every other cell stays locked
proc eco_legalize {} {
  global eco_before eco_changed_cells
  set block [ord::get_db_block]
  set locked {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists eco_before($name)] && [lindex $eco_before($name) 1] eq [$inst getLocation]
        && [eco_same_footprint [lindex $eco_before($name) 0] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend free $inst
    }
  }

  # Keep a free site on either side of each moved cell
  # Pin access of the cells beside it was chosen for the old neighbours, and a new cell abutting
  # them can break M1 spacing to their held wires, as in the first ECO run.
  foreach inst $free {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $free {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Count every cell that differs from the record
  set eco_changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists eco_before($name)] || $eco_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend eco_changed_cells $inst
    }
  }
  puts "eco: [llength $free] cells legalized, [llength $eco_changed_cells] cells new, resized or moved"
}

# Nets to route again: those on new, moved or reshaped cells, and any listed in extra
# A threshold-voltage swap keeps every pin in place, so its wires stay. Clock nets stay too.
proc eco_changed_nets {{extra {}}} {
  global eco_before eco_changed_cells
  set names $extra
  set reshaped 0
  foreach inst $eco_changed_cells {
    set name [$inst getName]
    if {[info exists eco_before($name)] && [lindex $eco_before($name) 1] eq [$inst getLocation]
        && [eco_same_footprint [lindex $eco_before($name) 0] [[$inst getMaster] getName]]} {
      continue
    }
    incr reshaped
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique $names]
  puts "eco: $reshaped cells new, moved or reshaped, [llength $names] nets to route again"
  return $names
}

# Remove the wires of the listed nets
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Write the patched database and the nets to route, in groups, for the routing sessions
# The routing sessions read the DEF and the guides, because the database keeps the access points
# of the first route, which the router cannot mix with its own (DRT-0300). The nets go in groups
# from west to east by the area of their guides, because the router's memory grows with the area
# that it routes in one run.
proc eco_write_patch {names {group_tiles 3000}} {
  set block [ord::get_db_block]
  write_db $::env(RESULTS_DIR)/6_0_eco.odb
  write_def $::env(RESULTS_DIR)/6_0_eco.def
  write_guides $::env(RESULTS_DIR)/6_0_eco.guide

  # Measure each net's guides in tiles of 1 um
  set entries {}
  set total 0
  foreach name $names {
    set net [$block findNet $name]
    array unset tiles
    set x_sum 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x_sum [expr {$x_sum + [$box xMin] + [$box xMax]}]
      for {set i [expr {[$box xMin] / 1000}]} {$i <= [$box xMax] / 1000} {incr i} {
        for {set j [expr {[$box yMin] / 1000}]} {$j <= [$box yMax] / 1000} {incr j} {
          set tiles($i,$j) 1
        }
      }
    }
    set count [expr {max(1, [array size tiles])}]
    set guides [expr {max(1, [llength [$net getGuides]])}]
    lappend entries [list [expr {$x_sum / (2 * $guides)}] $count $name]
    incr total $count
  }

  # Split them into groups of about the same area
  set groups [expr {max(1, ($total + $group_tiles - 1) / $group_tiles)}]
  file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/6_0_eco_nets_*.txt $::env(RESULTS_DIR)/6_0_eco_wires_*.tcl \
    $::env(RESULTS_DIR)/6_0_eco_blockers.txt]
  if {[llength $names] == 0} {
    puts "eco: patched database written to $::env(RESULTS_DIR), with no net to route again"
    return
  }
  set group 1
  set area 0
  set members {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry - count name
    lappend members $name
    incr area $count
    if {$area >= $group * $total / double($groups) && $group < $groups} {
      eco_write_group $group $members
      incr group
      set members {}
    }
  }
  eco_write_group $group $members
  puts "eco: patched database and [llength $names] nets in $group groups written to $::env(RESULTS_DIR)"
}

proc eco_write_group {group members} {
  set channel [open $::env(RESULTS_DIR)/6_0_eco_nets_$group.txt w]
  puts $channel [join $members "\n"]
  close $channel
  puts "eco: group $group holds [llength $members] nets"
}

# Signal nets of two or more pins that have no wire
proc eco_unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}

# Nets that lost their wire in the repair without a changed cell on them: those unrouted now that
# were routed before (before: eco_unrouted_nets at the start) and are not among the changed cells'
# nets (changed). repair_timing takes back a buffer that costs setup by restoring the connections
# from its journal, but not the wire of the driver's net, so that net is left unrouted with every
# cell on it as before. Run r22's hold class left such nets, and sign-off found one open (_002406_).
proc eco_lost_wires {before changed} {
  set lost {}
  foreach name [eco_unrouted_nets] {
    if {[lsearch -exact -sorted $before $name] < 0 && [lsearch -exact $changed $name] < 0} {
      lappend lost $name
    }
  }
  if {[llength $lost]} {
    puts "eco: [llength $lost] nets lost their wires without a changed cell, routed again: $lost"
  }
  return $lost
}
