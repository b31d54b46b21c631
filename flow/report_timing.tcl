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
puts $summary "setup_wns_slow [format %.3f [sta::worst_slack_scene [sta::find_scene slow] max]]"
puts $summary "setup_tns_slow [format %.3f [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]"
puts $summary "hold_wns_fast [format %.3f [sta::worst_slack_scene [sta::find_scene fast] min]]"
puts $summary "cell_area_um2 [format %.0f [expr {[rsz::design_area] * 1e12}]]"
puts $summary "utilization [format %.3f [rsz::utilization]]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
