source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# ROUTED PARASITICS
# The extraction of this database, with sign-off's capacitance at each corner, as the clock-tree
# check (make clock-tree) reads it.
source flow/corner_parasitics.tcl
estimate_parasitics -placement
read_corner_parasitics $::env(SPEF) $build

# CLOCK TRIM
# The tree builder aims the memories 0.3 ns ahead of the registers and balances on placement
# estimates, so the routed tree's spread and depth are only known here. On run C's base the core
# clock's skew at the slow corner was 0.601 ns, from the transpose memory at 2.010 ns to a register
# of the page manager's widths at 2.611 ns, against a limit of 0.6. On run F's final database the
# latest register, also in the page manager's widths, was clocked 2.706 ns after the port, against
# an insertion limit of 2.7. Each round takes every core clock pin later than the earliest by more
# than the skew aim, or later than the insertion aim, and makes the buffer that drives it one size
# larger (up to size 16). The round then reads the arrivals again, with each net's routed parasitics
# and the new driver. Memories are never delayed, since their inputs have the least hold margin in
# the block. The insertion aim leaves 0.08 ns for the change from this extraction to the final one.
set skew_aim 0.57
set insertion_aim 2.62
set larger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]

proc core_arrivals {} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
    lappend rows [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -index 0 $rows]
}
proc describe {rows} {
  lassign [lindex $rows 0] early early_pin
  lassign [lindex $rows end] late late_pin
  format "skew %.3f ns, %.3f at %s to %.3f at %s" [expr {$late - $early}] $early [get_full_name $early_pin] $late [get_full_name $late_pin]
}
# True while the arrivals in rows miss either aim.
proc off_aim {rows} {
  set early [lindex $rows 0 0]
  set late [lindex $rows end 0]
  expr {$late - $early > $::skew_aim || $late > $::insertion_aim}
}

set rows [core_arrivals]
utl::info FLW 100 "core clock at the slow corner before the trim: [describe $rows]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
set resized [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set early [lindex $rows 0 0]
  if {![off_aim $rows]} break
  set drivers [dict create]
  foreach row [lreverse $rows] {
    lassign $row arrival pin
    if {$arrival - $early <= $skew_aim && $arrival <= $insertion_aim} break
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $larger $master]} continue
    dict set drivers [$inst getName] [list $inst [dict get $larger $master]]
  }
  if {[dict size $drivers] == 0} break
  dict for {name item} $drivers {
    lassign $item inst master
    $inst swapMaster [$db findMaster $master]
    dict set resized $name $master
  }
  set rows [core_arrivals]
  utl::info FLW 101 "trim round $round: [dict size $drivers] clock buffers made one size larger, [describe $rows]"
}
if {[off_aim $rows]} {
  utl::warn FLW 102 "core clock stays over the skew aim of $skew_aim ns or the insertion aim of $insertion_aim ns: [describe $rows]"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# HOLD MARGIN
# Registers that now clock earlier launch earlier, so hold is repaired again as in the post-route
# rounds when the fast corner has under 0.01 ns.
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {[dict size $resized] && $hold < 0.01} {
  repair_timing -hold -hold_margin 0.03 -allow_setup_violations -verbose
}
if {[dict size $resized] == 0} {
  utl::info FLW 103 "no clock buffer resized"
  write_db $::env(OUTPUT)
  exit
}

# LEGALIZATION
# Every cell that kept its master is locked, so that only resized and new cells move.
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

# Nets on a resized, new or moved cell lose their wires, so that the router draws them again.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 104 "[dict size $resized] clock buffers resized, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_clock_trim_congestion.rpt

# DETAILED ROUTE
set drc_report $reports/5_clock_trim_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_clock_trim_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 105 "unrouted nets remain"
}
global_connect

write_db $::env(OUTPUT)
