source flow/setup.tcl
load_stage $build/3_place.odb

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# SLOW CORNER SETUP
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} \
  -digits 3 > $reports/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end \
  -digits 3 > $reports/3_place_endpoints.rpt

# SUMMARY
set summary [open $reports/3_place_summary.txt w]
puts $summary "setup_wns_slow [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]"
puts $summary "setup_tns_slow [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]"
puts $summary "hold_wns_fast [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]"
puts $summary "cell_area_um2 [format %.0f [expr {[rsz::design_area] * 1e12}]]"
puts $summary "utilization [format %.3f [rsz::utilization]]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# VIOLATIONS BY UNIT
# Failing endpoints at the slow corner, counted by the units that launch and capture them.
set tally [dict create]
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
foreach path_end $path_ends {
  set from [lindex [split [get_full_name [get_property $path_end startpoint]] ./] 0]
  set to [lindex [split [get_full_name [get_property $path_end endpoint]] ./] 0]
  dict lappend tally "$from -> $to" [get_property $path_end slack]
}
set units [open $reports/3_place_units.txt w]
puts $units [format "%-40s %8s %10s %10s" "launch -> capture" endpoints "worst ns" "total ns"]
foreach {pair slacks} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[tcl::mathfunc::min {*}$a] < [tcl::mathfunc::min {*}$b] ? -1 : 1}}}} $tally] {
  puts $units [format "%-40s %8d %10.3f %10.3f" $pair [llength $slacks] [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}
close $units
