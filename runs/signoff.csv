name,figure,value
rxw,bench_ingress_per_cycle,1
rxw,bench_return_per_cycle,1
rxw,bench_start_latency_cycles,6
rxw,cell_area_um2,15318.1
rxw,core_area_um2,68200
rxw,die_area_um2,70569.1
rxw,excepted_endpoints,360
rxw,exceptions,11
rxw,hold_slack_ns,0.002343
rxw,max_delays_ns,10.6782
rxw,period_ns,0.67817
rxw,power_mw,99.9058
rxw,setup_slack_ns,0.005969
rxw,synth_cells,83858
rxw,timed_endpoints,84348
rxw,wire_length_um,920845
