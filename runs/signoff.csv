name,figure,value
saloum_det,bench_cycles,33336
saloum_det,bench_throughput_mbps,139.766
saloum_det,cell_area_um2,999655
saloum_det,core_area_um2,3.33723e+06
saloum_det,die_area_um2,3.42e+06
saloum_det,excepted_endpoints,448
saloum_det,exceptions,10
saloum_det,hold_slack_ns,0.048511
saloum_det,max_delays_ns,7
saloum_det,period_ns,7.1428
saloum_det,power_mw,142.549
saloum_det,setup_slack_ns,-0.060813
saloum_det,synth_cells,103030
saloum_det,timed_endpoints,20592
saloum_det,wire_length_um,2.6369e+06
saloum_det_respin,bench_cycles,33336
saloum_det_respin,bench_throughput_mbps,139.766
saloum_det_respin,cell_area_um2,999655
saloum_det_respin,core_area_um2,3.33723e+06
saloum_det_respin,die_area_um2,3.42e+06
saloum_det_respin,excepted_endpoints,452
saloum_det_respin,exceptions,10
saloum_det_respin,hold_slack_ns,0.0515
saloum_det_respin,max_delays_ns,7
saloum_det_respin,period_ns,7.1428
saloum_det_respin,power_mw,140.947
saloum_det_respin,setup_slack_ns,-0.057532
saloum_det_respin,synth_cells,103209
saloum_det_respin,timed_endpoints,20600
saloum_det_respin,wire_length_um,2.64146e+06
