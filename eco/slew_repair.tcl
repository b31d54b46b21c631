source eco/setup.tcl
set ::clock_tree_built 1
load_eco $eco_build/7_eco_route.odb func
set block [ord::get_db_block]
set reports $eco_build/reports

# ROUTED PARASITICS
estimate_parasitics -placement
read_corner_parasitics $::env(SPEF) $eco_build
report_worst_slack -max
report_worst_slack -min

# NETS NEAR THE LIMIT
# The route lengthens some nets that the edits touched beyond the placement estimate that the repair
# judged: on run C's base a flop's output net went from under 0.65 ns to 0.76 ns once routed again.
# Every net with a pin over 0.70 ns (limit 0.75) gets a size 8 driver, or a size 8 buffer beside a
# driver that is not a buffer or inverter. The scan ports are released, as in the repair before the
# route.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 0.70 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set said [utl::teeStringEnd]
read_mode func
report_check_types -max_slew -violators > $reports/7_slew_before.rpt

set nets [dict create]
foreach line [split $said "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} continue
  set sta_net [get_nets -of_objects [get_pins $name]]
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getSigType] ne "CLOCK"} {
    dict set nets $net $sta_net
  }
}
utl::info FLW 86 "[dict size $nets] nets with a pin over 0.70 ns after the route"
if {[dict size $nets] == 0} {
  write_db $eco_build/7_eco_slew.odb
  exit
}

# EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
set resized 0
set inserted 0
dict for {net sta_net} $nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size] && $size < 8} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
    incr resized
    continue
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_route_slew_$inserted -net_name eco_route_slew_net_$inserted
  incr inserted
}
utl::info FLW 87 "$resized drivers resized, $inserted buffers inserted"

# LEGALIZATION
# Every cell that kept its master is locked, so that only new and resized cells move.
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
report_worst_slack -max
report_worst_slack -min

# ROUTING
# Nets on a new, resized or moved cell lose their wires, so that the router draws them again.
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
utl::info FLW 88 "[dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $reports/7_slew_congestion.rpt

set drc_report $reports/7_slew_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $reports/7_slew_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 89 "unrouted nets remain"
}
global_connect
write_db $eco_build/7_eco_slew.odb
