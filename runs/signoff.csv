name,figure,value
saloum_det,bench_cycles,33336
saloum_det,bench_throughput_mbps,139.766
saloum_det,cell_area_um2,985983
saloum_det,core_area_um2,3.33723e+06
saloum_det,die_area_um2,3.42e+06
saloum_det,excepted_endpoints,448
saloum_det,exceptions,10
saloum_det,hold_slack_ns,0.061099
saloum_det,max_delays_ns,7
saloum_det,period_ns,7.1428
saloum_det,power_mw,142.644
saloum_det,setup_slack_ns,-0.070451
saloum_det,synth_cells,102230
saloum_det,timed_endpoints,20128
saloum_det,wire_length_um,2.609e+06
saloum_det_respin,bench_cycles,33336
saloum_det_respin,bench_throughput_mbps,139.766
saloum_det_respin,cell_area_um2,985983
saloum_det_respin,core_area_um2,3.33723e+06
saloum_det_respin,die_area_um2,3.42e+06
saloum_det_respin,excepted_endpoints,452
saloum_det_respin,exceptions,10
saloum_det_respin,hold_slack_ns,0.061064
saloum_det_respin,max_delays_ns,7
saloum_det_respin,period_ns,7.1428
saloum_det_respin,power_mw,141.066
saloum_det_respin,setup_slack_ns,-0.066228
saloum_det_respin,synth_cells,102075
saloum_det_respin,timed_endpoints,20136
saloum_det_respin,wire_length_um,2.61256e+06
