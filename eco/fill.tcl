set build $::env(BUILD)
set eco_build $::env(ECO_BUILD)
read_db $eco_build/7_eco_slew.odb
set block [ord::get_db_block]
set db [ord::get_db]

# BASE
# The base's cells and fill, read beside the routed ECO database.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $build/6_final.odb
set base_cells [dict create]
set base_fill {}
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set entry [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$inst getOrient]]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend base_fill $entry
  } else {
    dict set base_cells [$inst getName] $entry
  }
}

# CHANGED CELLS
# Footprints of new, resized and moved cells now, and of the resized and moved ones in the base, by row.
set taken [dict create]
set vacated [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
  set box [$inst getBBox]
  set entry [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq $entry} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] - - x0 y0 x1
    dict lappend vacated $y0 [list $x0 $x1]
  }
}

proc overlaps {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 1
    }
  }
  return 0
}

# BASE FILL
# Each base fill cell goes back under its own name where no changed cell stands now.
set kept 0
foreach entry $base_fill {
  lassign $entry name master_name x0 y0 x1 orient
  set row_taken [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
  if {[overlaps $row_taken $x0 $x1]} {
    dict lappend vacated $y0 [list $x0 $x1]
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  incr kept
}

# GAPS
# What the base filled or a changed cell left, less what changed cells take now, gets new fill,
# the widest cell first.
set masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  set master [$db findMaster $name]
  lappend masters [list $master [$master getWidth]]
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set added 0
dict for {y spans} $vacated {
  set row_taken [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  foreach span [lsort -integer -index 0 -unique $spans] {
    lassign $span x0 x1
    set pieces [list [list $x0 $x1]]
    foreach cell $row_taken {
      lassign $cell c0 c1
      set next {}
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$c1 <= $p0 || $c0 >= $p1} {
          lappend next $piece
          continue
        }
        if {$c0 > $p0} {
          lappend next [list $p0 $c0]
        }
        if {$c1 < $p1} {
          lappend next [list $c1 $p1]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece x end
      foreach entry $masters {
        lassign $entry master width
        while {$x + $width <= $end} {
          set inst [odb::dbInst_create $block $master ECO_FILLER_$added]
          $inst setOrient [dict get $row_orient $y]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          set x [expr {$x + $width}]
          incr added
        }
      }
      if {$x != $end} {
        utl::error FLW 90 "gap of [expr {$end - $x}] dbu left at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
      }
    }
  }
}
utl::info FLW 91 "$kept of [llength $base_fill] base fill cells kept, $added new fill cells"

global_connect
check_placement
write_db $eco_build/7_eco.odb
