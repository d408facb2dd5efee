name,figure,value
holdenite_scu,bench_false_rejects,0
holdenite_scu,bench_leafheavy_tile_tests_per_1000_cycles,500
holdenite_scu,bench_rows3_sustained_0100_jobs,1000
holdenite_scu,bench_rows3_sustained_0100_tile_tests_per_1000_cycles,500
holdenite_scu,bench_rows3_sustained_0111_jobs,7500
holdenite_scu,bench_rows3_sustained_0111_tile_tests_per_1000_cycles,500
holdenite_scu,bench_tile_tests_per_1000_cycles,500
holdenite_scu,bench_window_end_ns,5700.5
holdenite_scu,bench_window_start_ns,700.5
holdenite_scu,cell_area_um2,11032.4
holdenite_scu,core_area_um2,182322
holdenite_scu,die_area_um2,182765
holdenite_scu,excepted_endpoints,58
holdenite_scu,exceptions,9
holdenite_scu,hold_slack_ns,0.005067
holdenite_scu,max_delays_ns,0.5
holdenite_scu,period_ns,1
holdenite_scu,power_mw,304.394
holdenite_scu,setup_slack_ns,0.005194
holdenite_scu,synth_cells,69359
holdenite_scu,timed_endpoints,53916
holdenite_scu,wire_length_um,522560
scu_tile,cell_area_um2,7403.04
scu_tile,core_area_um2,11565.1
scu_tile,die_area_um2,12061.3
scu_tile,excepted_endpoints,0
scu_tile,exceptions,4
scu_tile,hold_slack_ns,0.001772
scu_tile,period_ns,1
scu_tile,power_mw,21.0669
scu_tile,setup_slack_ns,0.000412
scu_tile,synth_cells,37987
scu_tile,timed_endpoints,33830
scu_tile,wire_length_um,311424
