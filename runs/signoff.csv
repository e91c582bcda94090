name,figure,value
parsley_uba,bench_cycles,7678
parsley_uba,bench_lanes,3
parsley_uba,burst_cycles_at_three_lanes,7678
parsley_uba,cell_area_um2,1.82522e+06
parsley_uba,core_area_um2,4.31628e+06
parsley_uba,die_area_um2,4.40954e+06
parsley_uba,excepted_endpoints,14370
parsley_uba,exceptions,23
parsley_uba,hold_slack_ns,0.061839
parsley_uba,max_delays_ns,80.902
parsley_uba,period_ns,8.695
parsley_uba,power_mw,118.395
parsley_uba,setup_slack_ns,0.075222
parsley_uba,synth_cells,108568
parsley_uba,timed_endpoints,87800
parsley_uba,wire_length_um,6.64641e+06
