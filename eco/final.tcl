source eco/setup.tcl
set ::clock_tree_built 1
load_eco $eco_build/7_eco.odb func
set reports $eco_build/reports

# HAND-OFF VIEWS
# Written before extraction, which drops the router's patches from the database.
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v
file copy -force $eco_build/jpegdec_func.sdc $eco_build/6_final_func.sdc
file copy -force $eco_build/jpegdec_shift.sdc $eco_build/6_final_shift.sdc

# EXTRACTED TIMING
extract_eco $eco_build/6_final.spef
read_corner_parasitics $eco_build/6_final.spef $eco_build

proc slews_over {corner} {
  utl::teeStringBegin
  report_check_types -scenes $corner -max_slew -violators -max_count 100000
  set said [utl::teeStringEnd]
  return [llength [regexp -all -inline -line {\(VIOLATED\)$} $said]]
}

proc worst {corner min_max} {
  format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc total {corner min_max} {
  format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max]]
}

set summary [open $reports/7_final_summary.txt w]
report_checks -corner slow -path_delay max -group_path_count 10 -digits 3 > $reports/7_final_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $reports/7_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt
puts $summary "setup_wns_slow_func [worst slow max]"
puts $summary "setup_tns_slow_func [total slow max]"
puts $summary "hold_wns_fast_func [worst fast min]"
puts $summary "hold_tns_fast_func [total fast min]"
puts $summary "slew_over_slow [slews_over slow]"
puts $summary "slew_over_fast [slews_over fast]"
puts $summary "cell_and_macro_area_um2 [format %.0f [expr {[rsz::design_area] * 1e12}]]"

# SHIFT
# Laid over the functional constraints as in the ECO itself: the clocks' new definitions drop the
# exceptions between them, and every port delay and case value is set again.
read_mode shift
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > $reports/7_final_shift_timing.rpt
puts $summary "setup_wns_slow_shift [worst slow max]"
puts $summary "hold_wns_fast_shift [worst fast min]"
puts $summary "hold_tns_fast_shift [total fast min]"
close $summary
