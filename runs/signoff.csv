name,figure,value
ucidmx,bench_cqi_cycles,946
ucidmx,bench_drain_cycles,628
ucidmx,bench_holdoff_cycles,6660
ucidmx,bench_report11_cycles,93
ucidmx,cell_area_um2,1.4986e+06
ucidmx,core_area_um2,3.86509e+06
ucidmx,die_area_um2,3.9526e+06
ucidmx,excepted_endpoints,3882
ucidmx,exceptions,8
ucidmx,hold_slack_ns,0.020099
ucidmx,max_delays_ns,8.333
ucidmx,period_ns,8.333
ucidmx,power_mw,63.7685
ucidmx,setup_slack_ns,0.428966
ucidmx,synth_cells,61493
ucidmx,timed_endpoints,77324
ucidmx,wire_length_um,5.85565e+06
ucidmx-125,bench_cqi_cycles,946
ucidmx-125,bench_drain_cycles,628
ucidmx-125,bench_holdoff_cycles,6660
ucidmx-125,bench_report11_cycles,93
ucidmx-125,cell_area_um2,1.4986e+06
ucidmx-125,core_area_um2,3.86509e+06
ucidmx-125,die_area_um2,3.9526e+06
ucidmx-125,excepted_endpoints,3882
ucidmx-125,exceptions,8
ucidmx-125,hold_slack_ns,0.020099
ucidmx-125,max_delays_ns,8
ucidmx-125,period_ns,8
ucidmx-125,power_mw,66.4218
ucidmx-125,setup_slack_ns,0.095967
ucidmx-125,synth_cells,61493
ucidmx-125,timed_endpoints,77324
ucidmx-125,wire_length_um,5.85565e+06
