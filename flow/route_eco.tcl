source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# ROUTED PARASITICS
read_spef -corner slow $build/5_repair.spef
read_spef -corner fast $build/5_repair.spef
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_electrical.rpt

# NETS NEAR THEIR LIMITS
# The post-route repair judges the nets it adds from estimates, and some of its long-wire buffers
# into memory inputs were placed 440 um from the pin and came out at 1.2 ns once routed. On the
# extraction of every routed wire, a net is taken when a pin is over 0.8 ns (limit 1.0), a memory
# input over 0.45 ns (limit 0.595), a memory output over 45 fF (limit 64), or a pin over its load
# limit. Sign-off reads slews and loads about a tenth above this extraction.
set_max_transition 0.8 [current_design]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set said [utl::teeStringEnd]
set_max_transition 1.0 [current_design]

set nets [dict create]
foreach line [split $said "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} continue
  set sta_net [get_nets -of_objects [get_pins $name]]
  dict set nets [sta::sta_to_db_net $sta_net] $sta_net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set sta_net [get_nets -of_objects $pin]
    if {([$iterm isInputSignal] && [get_property $pin slew_max] > 0.45) ||
        ([$iterm isOutputSignal] && [sta::Net_capacitance $sta_net slow max] > 45e-15)} {
      dict set nets $net $sta_net
    }
  }
}

# EDITS
# A small buffer or inverter that drives such a net becomes the size 8 cell; any other driver gets a
# size 8 buffer beside it, a memory output at its pin. Only new and resized cells move.
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

set changed {}
set resized 0
set inserted 0
dict for {net sta_net} $nets {
  if {[$net getSigType] eq "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_[124]$} $master -> kind]} {
    $inst swapMaster [$db findMaster sg13g2_${kind}_8]
    $inst setPlacementStatus PLACED
    lappend changed $inst
    incr resized
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set location [lrange [$driver getAvgXY] 1 2]
  } else {
    set location [$inst getLocation]
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net \
    -location [lmap coordinate $location {ord::dbu_to_microns $coordinate}] -buffer_name eco_buffer_$inserted]
  lappend changed [sta::sta_to_db_inst $buffer]
  incr inserted
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 60 "[dict size $nets] nets near their limits: $resized drivers resized, $inserted buffers inserted"

# Nets on a resized or new cell lose their wires, so that the router draws them again.
set dirty [dict create]
foreach inst $changed {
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
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# DETAILED ROUTE
set drc_report $reports/5_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_eco_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 61 "unrouted nets remain"
}
global_connect

write_db $build/5_eco.odb
