name,figure,value
scu_tile,cell_area_um2,7403.04
scu_tile,core_area_um2,11565.1
scu_tile,die_area_um2,12061.3
scu_tile,excepted_endpoints,0
scu_tile,exceptions,4
scu_tile,hold_slack_ns,0.001772
scu_tile,period_ns,1
scu_tile,power_mw,25.0454
scu_tile,setup_slack_ns,0.000412
scu_tile,synth_cells,37987
scu_tile,timed_endpoints,33830
scu_tile,wire_length_um,311424
