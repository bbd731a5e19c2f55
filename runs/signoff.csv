name,figure,value
ohp_port,bench_bus_latency_cycles,3
ohp_port,bench_line_rate_mbps,9953
ohp_port,bench_sf_to_select_cycles,3
ohp_port,cell_area_um2,548767
ohp_port,core_area_um2,1.10515e+06
ohp_port,die_area_um2,1.15064e+06
ohp_port,excepted_endpoints,0
ohp_port,exceptions,8
ohp_port,hold_slack_ns,0.091455
ohp_port,period_ns,7.5
ohp_port,power_mw,10.5949
ohp_port,setup_slack_ns,0.413556
ohp_port,synth_cells,18095
ohp_port,timed_endpoints,58299
ohp_port,wire_length_um,1.31626e+06
ohp_top,bench_bus_latency_cycles,3
ohp_top,bench_line_rate_mbps,9953
ohp_top,bench_sf_to_select_cycles,3
ohp_top,cell_area_um2,484819
ohp_top,core_area_um2,6.35488e+06
ohp_top,die_area_um2,6.43808e+06
ohp_top,excepted_endpoints,828
ohp_top,exceptions,16
ohp_top,hold_slack_ns,0.099031
ohp_top,max_delays_ns,57.5
ohp_top,period_ns,7.5
ohp_top,power_mw,77.1291
ohp_top,setup_slack_ns,0.633817
ohp_top,synth_cells,12784
ohp_top,timed_endpoints,44163
ohp_top,wire_length_um,4.29697e+06
