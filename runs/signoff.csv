name,figure,value
jpegdec,bench_cycles,61571
jpegdec,bench_final_block_cycles,32
jpegdec,bench_lanes,4
jpegdec,bench_refine_block_cycles,15.898
jpegdec,bench_symbol_cycles,2.987
jpegdec,bench_workload_end_ns,465016
jpegdec,bench_workload_start_ns,850.5
jpegdec,cell_area_um2,1.84115e+06
jpegdec,core_area_um2,4.33959e+06
jpegdec,die_area_um2,4.4322e+06
jpegdec,excepted_endpoints,238
jpegdec,exceptions,11
jpegdec,hold_slack_ns,0.031786
jpegdec,max_delays_ns,7.5
jpegdec,period_ns,7.5
jpegdec,power_mw,150.362
jpegdec,refine_rate_ratio,0.993625
jpegdec,setup_slack_ns,0.033275
jpegdec,synth_cells,102660
jpegdec,timed_endpoints,57646
jpegdec,wire_length_um,6.32368e+06
jpegdec_eco,bench_cycles,61571
jpegdec_eco,bench_final_block_cycles,32
jpegdec_eco,bench_lanes,4
jpegdec_eco,bench_refine_block_cycles,15.898
jpegdec_eco,bench_symbol_cycles,2.987
jpegdec_eco,bench_workload_end_ns,465016
jpegdec_eco,bench_workload_start_ns,850.5
jpegdec_eco,cell_area_um2,1.84365e+06
jpegdec_eco,core_area_um2,4.33959e+06
jpegdec_eco,die_area_um2,4.4322e+06
jpegdec_eco,eco_added_pct,0.136545
jpegdec_eco,eco_moved_pct,0.070865
jpegdec_eco,excepted_endpoints,238
jpegdec_eco,exceptions,11
jpegdec_eco,hold_slack_ns,0.02697
jpegdec_eco,max_delays_ns,7.5
jpegdec_eco,period_ns,7.5
jpegdec_eco,power_mw,150.368
jpegdec_eco,refine_rate_ratio,0.993625
jpegdec_eco,setup_slack_ns,0.03659
jpegdec_eco,synth_cells,102660
jpegdec_eco,timed_endpoints,57646
jpegdec_eco,wire_length_um,6.32557e+06
