source eco/setup.tcl
set ::clock_tree_built 1
load_eco $build/6_final.odb func
set block [ord::get_db_block]
set db [ord::get_db]
set reports $eco_build/reports
file mkdir $reports

# BASE PARASITICS
# Placement estimates come first and the base's extraction then replaces them on every routed net.
# Nets that the repair makes or changes are estimated again from placement. With the extraction
# alone they had no wire at all: a new fanout buffer was left at size 1 on a 130 fF net, which
# routed at 1.6 ns of slew and 0.18 ns of setup miss.
estimate_parasitics -placement
read_corner_parasitics $build/6_final.spef $eco_build
report_worst_slack -max
report_worst_slack -min
report_tns

# BASE STATE
set before [dict create]
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
    continue
  }
  dict set before [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}
utl::info FLW 73 "base: [dict size $before] cells, $fill_count fill cells"

# FROZEN CLOCK TREE
# Clock nets are held, so that no repair buffers them. Holding the tree's cells as well stops
# repair_design at a clock gate's enable (RSZ-3006), so they are only checked after legalization.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    if {![[$inst getMaster] isBlock]} {
      dict set clock_cells [$inst getName] 1
    }
  }
}
utl::info FLW 74 "[dict size $clock_cells] clock-tree cells"

global_route -start_incremental

# TRANSITION
# Repair aims 22% under every limit (0.585 ns for the 0.75 ns of the constraints, 0.46 ns at memory
# inputs). The margin was set while the flow read the slow corner's capacitance as extracted, 1.12
# times below sign-off's, and is kept because the rerouted nets also load their neighbours.
#
# Both modes hold scan_en and test_mode constant, and the timer then gives their buffer trees no slew
# at all. Sign-off judges those nets as they switch, and found leaf nets of the scan-enable tree at
# 0.755 to 0.780 ns, so the repair runs with both ports released.
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 22}]
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -violators > $reports/7_eco_released.rpt
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose

# repair_design leaves some nets over the limit. On one base they were two page-link multiplexers
# whose data inputs share a tie cell, driving 0.12 pF at 0.8 ns. Every net still over 0.65 ns gets a
# size 8 buffer beside its driver.
set_max_transition 0.65 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set said [utl::teeStringEnd]
set_max_transition 0.75 [current_design]
set leftover [dict create]
foreach line [split $said "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} continue
  set sta_net [get_nets -of_objects [get_pins $name]]
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getSigType] ne "CLOCK"} {
    dict set leftover $net $sta_net
  }
}
set slew_buffers 0
dict for {net sta_net} $leftover {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    incr slew_buffers
  }
}
utl::info FLW 85 "$slew_buffers nets over 0.65 ns after repair_design buffered at their driver"
read_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.rpt

# HOLD
# Delay cells go in front of the receiving pin, so that they land beside the memory or register that
# needs them and not midway along the path, where the tree's corner and the memory strips are crowded.
# A cell that is not enough is swapped for the next slower one, and a second cell goes in front of the
# slowest.
# Endpoints with too little setup slack for a delay cell are left and reported.
set hold_target [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.03}]
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_count 0
set hold_swaps 0
set hold_skipped {}

proc hold_endpoints {target} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $target] {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $endpoints
}

proc repair_hold_round {mode target} {
  global block db delay_cells hold_count hold_swaps hold_skipped
  set endpoints [hold_endpoints $target]
  utl::info FLW 75 "$mode: [llength $endpoints] endpoints under $target ns hold slack"
  foreach entry $endpoints {
    lassign $entry pin slack
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      lappend hold_skipped "$name (port)"
      continue
    }

    # A delay cell that already feeds this pin is made slower first.
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [string match "eco_hold_*" [lindex [split [$driver getName] /] end]]} {
      set index [lsearch -exact $delay_cells [[$driver getMaster] getName]]
      if {$index >= 0 && $index < [llength $delay_cells] - 1} {
        $driver swapMaster [$db findMaster [lindex $delay_cells [expr {$index + 1}]]]
        incr hold_swaps
        continue
      }
      set iterm [$driver findITerm A]
      set pin [get_pins [$driver getName]/A]
    }

    if {[get_property $pin slack_max] < 0.5} {
      lappend hold_skipped "$name (setup slack [format %.3f [get_property $pin slack_max]])"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
    incr hold_count
  }
}

foreach round {1 2 3 4} {
  repair_hold_round func $hold_target
}
report_worst_slack -min
report_worst_slack -max

# Shift constraints are laid over the functional ones for the same repair. A new clock definition drops
# the exceptions between the clocks, and the shift file sets every port delay and case value again,
# so only the reset ports' case values need to go when the functional constraints return.
read_mode shift
foreach round {1 2 3 4} {
  repair_hold_round shift $hold_target
}
report_worst_slack -min
unset_case_analysis [get_ports {core_rst_n hresetn}]
read_mode func
utl::info FLW 76 "$hold_count delay cells inserted, $hold_swaps swapped for slower ones"
foreach skipped $hold_skipped {
  utl::warn FLW 77 "hold not repaired at $skipped"
}

# SETUP
# Setup is only repaired if the edits above broke it.
report_worst_slack -max
report_tns
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 0} {
  repair_timing -setup -skip_buffer_removal -repair_tns 100 -verbose
}
report_worst_slack -max
report_worst_slack -min
report_tns

# LEGALIZATION
# Fill comes out, and every cell that the edits left alone is locked, so that only new and resized
# cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
dict for {name unused} $clock_cells {
  set inst [$block findInst $name]
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 82 "clock-tree cell $name changed"
  }
}

# CHANGES
set changes [open $reports/7_eco_changes.tsv w]
set added 0
set resized 0
set moved 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    set kind added
    incr added
  } elseif {[dict get $before $name] eq $now} {
    continue
  } else {
    set kind [expr {[lindex [dict get $before $name] 0] eq $master ? "moved" : "resized"}]
    if {$kind eq "resized"} {
      incr resized
    }
    if {[lrange [dict get $before $name] 1 end] ne [lrange $now 1 end]} {
      incr moved
    }
  }
  set box [$inst getBBox]
  puts $changes [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $kind $name $master \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
close $changes
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set dirty $name $net
  }
}
set base_cells [dict size $before]
utl::info FLW 78 [format "%d cells added (%.2f%% of %d), %d resized, %d moved (%.2f%%)" \
  $added [expr {100.0 * $added / $base_cells}] $base_cells $resized $moved [expr {100.0 * $moved / $base_cells}]]

# ROUTING
# Nets on a new, resized or moved cell, and nets that gained or lost pins, lose their wires, so that
# the router draws them again.
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 79 "[dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

set drc_report $reports/7_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $reports/7_eco_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 80 "unrouted nets remain"
}

global_connect

# Fill goes in at its own stage, so that the route is kept if that stage fails.
write_db $eco_build/7_eco_route.odb
