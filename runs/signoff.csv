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
