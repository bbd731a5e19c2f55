name,figure,value
ohp_port,bench_bus_latency_cycles,3
ohp_port,bench_line_rate_mbps,9953
ohp_port,bench_sf_to_select_cycles,3
ohp_port,cell_area_um2,548622
ohp_port,core_area_um2,1.10616e+06
ohp_port,die_area_um2,1.15167e+06
ohp_port,excepted_endpoints,0
ohp_port,exceptions,8
ohp_port,hold_slack_ns,0.08494
ohp_port,period_ns,7.5
ohp_port,power_mw,10.2737
ohp_port,setup_slack_ns,0.573433
ohp_port,synth_cells,18134
ohp_port,timed_endpoints,58326
ohp_port,wire_length_um,1.34747e+06
ohp_top,bench_bus_latency_cycles,3
ohp_top,bench_line_rate_mbps,9953
ohp_top,bench_sf_to_select_cycles,3
ohp_top,cell_area_um2,496229
ohp_top,core_area_um2,6.3603e+06
ohp_top,die_area_um2,6.44355e+06
ohp_top,excepted_endpoints,788
ohp_top,exceptions,16
ohp_top,hold_slack_ns,0.100019
ohp_top,max_delays_ns,57.5
ohp_top,period_ns,7.5
ohp_top,power_mw,77.3589
ohp_top,setup_slack_ns,0.549415
ohp_top,synth_cells,12799
ohp_top,timed_endpoints,44140
ohp_top,wire_length_um,4.45619e+06
