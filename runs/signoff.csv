name,figure,value
rxw,bench_ingress_per_cycle,1
rxw,bench_return_per_cycle,1
rxw,bench_start_latency_cycles,6
rxw,cell_area_um2,15555.8
rxw,core_area_um2,68200
rxw,die_area_um2,70569.1
rxw,excepted_endpoints,360
rxw,exceptions,11
rxw,hold_slack_ns,0.003766
rxw,max_delays_ns,10.6782
rxw,period_ns,0.67817
rxw,power_mw,102.854
rxw,setup_slack_ns,0.014103
rxw,synth_cells,83732
rxw,timed_endpoints,84324
rxw,wire_length_um,936120
rxw_final,bench_ingress_per_cycle,1
rxw_final,bench_return_per_cycle,1
rxw_final,bench_start_latency_cycles,6
rxw_final,cell_area_um2,15890.3
rxw_final,core_area_um2,68200
rxw_final,die_area_um2,70569.1
rxw_final,excepted_endpoints,360
rxw_final,exceptions,11
rxw_final,hold_slack_ns,0.007729
rxw_final,max_delays_ns,10.6782
rxw_final,period_ns,0.67817
rxw_final,power_mw,104.643
rxw_final,setup_slack_ns,0.014075
rxw_final,synth_cells,86609
rxw_final,timed_endpoints,85108
rxw_final,wire_length_um,956374
