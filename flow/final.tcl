source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/6_fill.odb

# HAND-OFF VIEWS
# Written before extraction, which drops the router's patches from the database.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
file copy -force flow/jpegdec_func.sdc $build/6_final_func.sdc
file copy -force flow/jpegdec_shift.sdc $build/6_final_shift.sdc

# EXTRACTED TIMING
# The extracted parasitics reach both corners only through a SPEF read for each. Without that, the
# slow corner read 3 ns less setup miss and a third of the clock delay that sign-off reads.
source flow/corner_parasitics.tcl
extract_routed $build/6_final.spef
read_corner_parasitics $build/6_final.spef $build

set reports $build/reports
report_checks -corner slow -path_delay max -group_path_count 10 -digits 3 > $reports/6_final_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $reports/6_final_timing.rpt

set summary [open $reports/6_final_summary.txt w]
puts $summary "setup_wns_slow [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]"
puts $summary "setup_tns_slow [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]"
puts $summary "hold_wns_fast [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]"
puts $summary "hold_tns_fast [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]"
puts $summary "cell_and_macro_area_um2 [format %.0f [expr {[rsz::design_area] * 1e12}]]"
close $summary

# CLOCK TREE
# Insertion delay and skew in each mode and at each corner, on extracted parasitics.
source flow/clock_report.tcl
file delete $reports/6_final_clock.txt
report_clock_tree $reports/6_final_clock.txt func
read_sdc flow/jpegdec_shift.sdc
report_checks -path_delay max -group_path_count 1 > /dev/null
report_clock_tree $reports/6_final_clock.txt shift
