name,figure,value
saloum_det,bench_cycles,33336
saloum_det,bench_throughput_mbps,139.766
saloum_det,cell_area_um2,985914
saloum_det,core_area_um2,3.33723e+06
saloum_det,die_area_um2,3.42e+06
saloum_det,excepted_endpoints,448
saloum_det,exceptions,10
saloum_det,hold_slack_ns,0.054389
saloum_det,max_delays_ns,7
saloum_det,period_ns,7.1428
saloum_det,power_mw,142.624
saloum_det,setup_slack_ns,-0.165467
saloum_det,synth_cells,102230
saloum_det,timed_endpoints,20128
saloum_det,wire_length_um,2.60834e+06
saloum_det_respin,bench_cycles,33336
saloum_det_respin,bench_throughput_mbps,139.766
saloum_det_respin,cell_area_um2,985914
saloum_det_respin,core_area_um2,3.33723e+06
saloum_det_respin,die_area_um2,3.42e+06
saloum_det_respin,excepted_endpoints,452
saloum_det_respin,exceptions,10
saloum_det_respin,hold_slack_ns,0.054448
saloum_det_respin,max_delays_ns,7
saloum_det_respin,period_ns,7.1428
saloum_det_respin,power_mw,141.047
saloum_det_respin,setup_slack_ns,-0.166233
saloum_det_respin,synth_cells,102075
saloum_det_respin,timed_endpoints,20136
saloum_det_respin,wire_length_um,2.61187e+06
