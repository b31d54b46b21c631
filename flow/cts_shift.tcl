source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_2_cts_func.odb flow/jpegdec_shift.sdc

# SHIFT HOLD
# In shift the tester drives both clocks from one source. The fabric clock's tree is about 1 ns shorter
# than the core clock's, so paths from the fabric domain into the core domain need hold buffers that the
# functional constraints, which leave those crossings without a hold check, never ask for.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose

detailed_placement
optimize_mirroring
check_placement
global_connect

set reports $build/reports
estimate_parasitics -placement
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/4_cts_shift_timing.rpt
report_worst_slack -min

write_db $build/4_cts.odb
