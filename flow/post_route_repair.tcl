source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
set round $::env(ROUND)

# ROUTED PARASITICS
# Nets that the round makes or changes are estimated from placement, and the extraction replaces the
# estimate on every routed net.
source flow/corner_parasitics.tcl
estimate_parasitics -placement
read_corner_parasitics $::env(SPEF) $build
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/5_post_repair_${round}_electrical.rpt

# NETS NEAR THEIR LIMITS
# A net is taken when a pin is over 0.8 ns (limit 1.0), a memory input over 0.45 ns (limit 0.595), a
# memory output over 45 fF (limit 64), or a pin over its load limit. The run record derives the margins.
set_max_transition 0.8 [current_design]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set said [utl::teeStringEnd]
set_max_transition 1.0 [current_design]

set nets [dict create]
foreach line [split $said "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} continue
  set sta_net [get_nets -of_objects [get_pins $name]]
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getSigType] ne "CLOCK"} {
    dict set nets $net $sta_net
  }
}
set memory_inputs {}
set memory_outputs [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [get_property $pin slew_max] > 0.45} {
      lappend memory_inputs $iterm
    } elseif {[$iterm isOutputSignal] && [sta::Net_capacitance [get_nets -of_objects $pin] slow max] > 45e-15} {
      dict set memory_outputs $net [get_nets -of_objects $pin]
    }
  }
}

# HOLD MARGIN
# The route and these edits move hold by a few picoseconds, and the repair before the route left
# 0.001 ns on one trial, so hold is repaired again when the fast corner has under 0.01 ns.
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set hold_short [expr {$hold < 0.01}]

# SETUP MARGIN
# The repair before these rounds judges setup on the nominal extraction, which read 0.22 ns more slack
# than sign-off on one layout, so setup is repaired here whenever the slow corner has under 0.03 ns.
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_short [expr {$setup < 0.03}]

set found [expr {[dict size $nets] + [llength $memory_inputs] + [dict size $memory_outputs] + $hold_short + $setup_short}]
utl::info FLW 62 "round $round: [dict size $nets] nets, [llength $memory_inputs] memory inputs and [dict size $memory_outputs] memory outputs near their limits, hold [format %.3f $hold] ns, setup [format %.3f $setup] ns"
if {$found == 0} {
  exit
}
if {$::env(LAST)} {
  utl::warn FLW 63 "round $round is the last: $found items near their limits stay, listed in $reports/5_post_repair_${round}_electrical.rpt"
  exit
}

# EDITS
# Only new and resized cells move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc microns {location} {
  lmap coordinate $location {ord::dbu_to_microns $coordinate}
}
set handled [dict create]
set resized 0
set inserted 0
proc resize {inst kind} {
  global resized db
  $inst swapMaster [$db findMaster sg13g2_${kind}_8]
  incr resized
}
proc add_buffer {args} {
  global inserted round
  set name post_repair_${round}_$inserted
  insert_buffer {*}$args -buffer_name $name -net_name ${name}_net
  incr inserted
}

# A memory input gets its own buffer at the pin, so that the long wire hangs on a core net with the
# wider limit. A buffer or inverter that already drives that pin alone from nearby becomes size 8.
foreach iterm $memory_inputs {
  set net [$iterm getNet]
  dict set handled $net 1
  set pin_location [lrange [$iterm getAvgXY] 1 2]
  set driver [net_driver $net]
  if {$driver ne "" && [llength [$net getITerms]] == 2} {
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $pin_location 0]) + abs($y - [lindex $pin_location 1])}]
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size] && [ord::dbu_to_microns $distance] < 40} {
      if {$size < 8} {
        resize $inst $kind
      }
      continue
    }
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  add_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [microns $pin_location]
}

# A memory output gets a size 8 buffer at its pin.
dict for {net sta_net} $memory_outputs {
  if {[dict exists $handled $net]} continue
  dict set handled $net 1
  add_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [microns [lrange [[net_driver $net] getAvgXY] 1 2]]
}

# Any other net: a small buffer or inverter driver becomes size 8, a size 8 one gets a second buffer
# at the middle of its loads, and any other driver a size 8 buffer beside it.
dict for {net sta_net} $nets {
  if {[dict exists $handled $net]} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
    if {$size < 8} {
      resize $inst $kind
      continue
    }
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] ok load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {[llength $loads] == 0} continue
    set count [llength $loads]
    add_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [microns [list [expr {$x / $count}] [expr {$y / $count}]]]
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set location [lrange [$driver getAvgXY] 1 2]
  } else {
    set location [$inst getLocation]
  }
  add_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [microns $location]
}
if {$hold_short} {
  repair_timing -hold -hold_margin 0.03 -allow_setup_violations -verbose
}
if {$setup_short} {
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100 -verbose
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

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
utl::info FLW 60 "round $round: $resized drivers resized, $inserted buffers inserted, [expr {[llength [$block getInsts]] - [dict size $before] - $inserted}] cells from timing repair"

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
global_route -end_incremental -congestion_report_file $reports/5_post_repair_${round}_congestion.rpt

# DETAILED ROUTE
set drc_report $reports/5_post_repair_${round}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_post_repair_${round}_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 61 "unrouted nets remain"
}
global_connect

write_db $::env(OUTPUT)
