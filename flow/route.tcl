source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb

set reports $build/reports
file mkdir $reports

# ROUTING LAYERS
# TopMetal2 belongs to the SoC grid. Non-leaf clock nets (the spine and the upper tree levels) stay on
# Metal5 and TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

# Crowding Metal2 slows detailed routing most on this kit, so the lower layers are reserved hardest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on overflow, after writing the congestion report.
pin_access
global_route -congestion_report_file $reports/5_congestion.rpt -congestion_iterations 50 -verbose
write_guides $build/5_route.guide

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL ROUTES
# Slew, capacitance and fanout first, memory outputs with long wires among them, then setup and hold.
# Cells that moved are legalized and their nets routed again each time.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 20 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.rpt
source flow/clock_report.tcl
file delete $reports/5_grt_clock.txt
report_clock_tree $reports/5_grt_clock.txt func

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
global_connect
check_antennas -report_file $reports/5_grt_antennas.rpt

# DETAILED ROUTE
set drc_report $reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

# Further rounds while the finished wires still break an antenna rule. One round left two nets.
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_route_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  incr antenna_rounds
}

if {![design_is_routed]} {
  utl::error FLW 40 "unrouted nets remain"
}

write_db $build/5_route.odb

# EXTRACTION
# The post-route repair reads these parasitics. The database is written first, since extraction drops the
# router's patches from it.
extract_routed $build/5_route.spef
