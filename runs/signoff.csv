name,figure,value
jpegdec,bench_cycles,61539
jpegdec,bench_final_block_cycles,32
jpegdec,bench_lanes,4
jpegdec,bench_refine_block_cycles,15.883
jpegdec,bench_symbol_cycles,2.987
jpegdec,bench_workload_end_ns,464776
jpegdec,bench_workload_start_ns,850.5
jpegdec,cell_area_um2,1.908e+06
jpegdec,core_area_um2,4.33959e+06
jpegdec,die_area_um2,4.4322e+06
jpegdec,excepted_endpoints,242
jpegdec,exceptions,11
jpegdec,hold_slack_ns,0.042331
jpegdec,max_delays_ns,7.5
jpegdec,period_ns,7.5
jpegdec,power_mw,70.2763
jpegdec,refine_rate_ratio,0.992687
jpegdec,setup_slack_ns,0.121553
jpegdec,synth_cells,106125
jpegdec,timed_endpoints,59231
jpegdec,wire_length_um,6.67907e+06
jpegdec_eco,bench_cycles,61539
jpegdec_eco,bench_final_block_cycles,32
jpegdec_eco,bench_lanes,4
jpegdec_eco,bench_refine_block_cycles,15.883
jpegdec_eco,bench_symbol_cycles,2.987
jpegdec_eco,bench_workload_end_ns,464776
jpegdec_eco,bench_workload_start_ns,850.5
jpegdec_eco,cell_area_um2,1.91357e+06
jpegdec_eco,core_area_um2,4.33959e+06
jpegdec_eco,die_area_um2,4.4322e+06
jpegdec_eco,eco_added_pct,0.304994
jpegdec_eco,eco_moved_pct,0.0969683
jpegdec_eco,excepted_endpoints,242
jpegdec_eco,exceptions,11
jpegdec_eco,hold_slack_ns,0.027635
jpegdec_eco,max_delays_ns,7.5
jpegdec_eco,period_ns,7.5
jpegdec_eco,power_mw,70.3055
jpegdec_eco,refine_rate_ratio,0.992687
jpegdec_eco,setup_slack_ns,0.119224
jpegdec_eco,synth_cells,106125
jpegdec_eco,timed_endpoints,59231
jpegdec_eco,wire_length_um,6.68197e+06
