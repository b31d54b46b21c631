set build $::env(BUILD)
set passed 0
set failed 0

proc judge {ok what} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $what"
  } else {
    incr failed
    puts "FAIL $what"
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# UTILIZATION AT THE FLOORPLAN
# Standard cells and memories over the core, 53% within one and a half points, which absorbs
# small changes of the RTL until the outline is fixed at RTL freeze.
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
judge [expr {abs($utilization - 53.0) <= 1.5}] [format "utilization at the floorplan %.1f%% (53 +- 1.5)" $utilization]

set aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($aspect - 1.5) <= 0.01}] [format "core aspect %.3f (3:2, wider than tall)" $aspect]

# THE PLACED DESIGN
ord::get_db
set placed [odb::dbDatabase_create]
odb::read_db $placed $build/3_place.odb
set block [[$placed getChip] getBlock]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [$placed getTech]

# MACRO ORIENTATION
# Every memory's pins face its logic: south for the rows that stand above it, north for those below.
set orientations {
  u_pgbuf_in0 R0 u_pgbuf_in1 R0 u_huffman R0 u_qtable R0
  u_pgbuf_out0 MX u_pgbuf_out1 MX u_blkdir MX u_transpose MX
}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
judge [expr {[llength $memories] == 8}] "[llength $memories] memories (8)"
dict for {name orientation} $orientations {
  set found [lmap inst $memories {expr {[string match *$name* [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    judge 0 "$name: [llength $found] memories match"
    continue
  }
  set actual [[lindex $found 0] getOrient]
  judge [expr {$actual eq $orientation}] "$name orientation $actual ($orientation)"
}

# KEEP-OUTS
# No standard cell within 10 um of a memory.
set keep_out [expr {10.0 * [$block getDbUnitsPerMicron]}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach memory $memories {
    set ring [$memory getBBox]
    if {[$box xMax] > [$ring xMin] - $keep_out && [$box xMin] < [$ring xMax] + $keep_out &&
        [$box yMax] > [$ring yMin] - $keep_out && [$box yMin] < [$ring yMax] + $keep_out} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within the keep-out of [$memory getName]"
      }
    }
  }
}
judge [expr {$intruders == 0}] "$intruders cells inside a memory keep-out of 10 um"

# PIN SIDES
# West: stream, AHB, hclk and hresetn. North: page link. East: pixels. South-west: clock, reset, scan.
proc side {bterm die} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set corner_reach [expr {250.0 * [$block getDbUnitsPerMicron]}]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set actual [side $bterm $die]
  switch -glob $name {
    strm_* - ahb_* - hclk - hresetn { set wanted west }
    pg_* { set wanted north }
    px_* { set wanted east }
    default { set wanted south }
  }
  set ok [expr {$actual eq $wanted}]
  if {$ok && $wanted eq "south"} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set ok [expr {[$box xMax] - [$die xMin] <= $corner_reach}]
  }
  if {!$ok} {
    incr misplaced
    puts "  $name on the $actual edge, wanted $wanted"
  }
}
judge [expr {$misplaced == 0}] "$misplaced pins on the wrong edge"

# ROUTING LAYERS
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge [expr {$lowest eq "Metal2" && $highest eq "TopMetal1"}] "routing layers $lowest to $highest (Metal2 to TopMetal1)"

set on_top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {$layer eq "TopMetal2"} {
        incr on_top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr on_top_metal2
      }
    }
  }
}
judge [expr {$on_top_metal2 == 0}] "$on_top_metal2 shapes on TopMetal2"

# SCAN CHAINS
# Each chain is followed from its scan input through buffers, scan flops and lockup latches to its scan output.
proc next_stop {net} {
  set stops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend stops $inst
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend stops $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $stops
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    judge 0 "chain $chain: no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while 1 {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      puts "  chain $chain breaks after $length flops: [llength $stops] next stops"
      break
    }
    set stop [lindex $stops 0]
    if {[string match *dbBTerm* $stop]} {
      set end [$stop getName]
      break
    }
    if {[string match sg13g2_sdf* [[$stop getMaster] getName]]} {
      incr length
    }
    set net [[$stop findITerm Q] getNet]
  }
  judge [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: $length flops from scan_in\[$chain\] to '$end'"
  lappend lengths $length
  incr stitched $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
judge [expr {$longest - $shortest <= 1}] "chain lengths $shortest to $longest (differ by one at most)"
judge [expr {$stitched == $flops}] "$stitched of $flops scan flops on a chain"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
