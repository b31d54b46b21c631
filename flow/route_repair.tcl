source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_route.odb
set block [ord::get_db_block]
set reports $build/reports

# EXTRACTED PARASITICS
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt

# Cells and net sizes before the repair, to find the wires that it breaks.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# REPAIR
# Routed wires load memory outputs and long nets more than the global routes said, so slew and
# capacitance are repaired again on extracted parasitics, then setup and hold.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 50 -max_iterations 200 -verbose
repair_timing -hold -hold_margin 0.03 -allow_setup_violations -verbose

# Setup repair left memory data inputs over their 0.6 ns limit that the first pass had mended, so the
# electrical repair runs once more.
repair_design -slew_margin 20 -cap_margin 20

# SLEW AND LOAD MARGINS
# The repair estimates the nets that it does not touch, so it let long nets with small drivers through,
# some of them loaded further by the route's antenna diodes (1.57 ns on one such net of the header
# parser). Sign-off's extraction also reads slews and loads about a tenth worse than the flow's. A
# strong buffer goes next to the driver of every net with a pin over 0.8 ns (limit 1.0) or a memory
# input over 0.45 ns (limit 0.595), and next to every memory output that drives over 45 fF (limit 64).
set_max_transition 0.8 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set said [utl::teeStringEnd]
set_max_transition 1.0 [current_design]
set slow_nets {}
foreach line [split $said "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} continue
  set sta_net [get_nets -of_objects [get_pins $name]]
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getSigType] ne "CLOCK"} {
    lappend slow_nets [list $net $sta_net]
  }
}

set buffered_nets {}
proc buffer_net {net sta_net location} {
  global buffered_nets
  if {[lsearch -exact $buffered_nets $net] >= 0} return
  insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net \
    -location [lmap coordinate $location {ord::dbu_to_microns $coordinate}] \
    -buffer_name margin_buffer_[llength $buffered_nets]
  lappend buffered_nets $net
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      if {[get_property $pin slew_max] <= 0.45} continue
      set driver [net_driver $net]
      if {$driver ne ""} {
        buffer_net $net [get_nets -of_objects $pin] [[$driver getInst] getLocation]
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[sta::Net_capacitance [get_nets -of_objects $pin] slow max] <= 45e-15} continue
      buffer_net $net [get_nets -of_objects $pin] [lrange [$iterm getAvgXY] 1 2]
    }
  }
}
set memory_buffers [llength $buffered_nets]
foreach entry $slow_nets {
  lassign $entry net sta_net
  set driver [net_driver $net]
  if {$driver eq ""} continue
  if {[[[$driver getInst] getMaster] isBlock]} {
    buffer_net $net $sta_net [lrange [$driver getAvgXY] 1 2]
  } else {
    buffer_net $net $sta_net [[$driver getInst] getLocation]
  }
}
utl::info FLW 52 "$memory_buffers memory nets and [expr {[llength $buffered_nets] - $memory_buffers}] other nets buffered for margin"
detailed_placement

# Nets on a new, resized or moved cell, and nets that gained or lost pins, lose their wires, so that
# the router draws them again.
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
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set dirty $name $net
  }
}
set unwired 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 50 "[dict size $dirty] nets changed by the repair, $unwired of them lose their wires"
global_route -end_incremental -congestion_report_file $reports/5_repair_congestion.rpt

# DETAILED ROUTE
set drc_report $reports/5_repair_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_repair_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 51 "unrouted nets remain"
}
global_connect

write_db $build/5_repair.odb
