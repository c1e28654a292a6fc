name,figure,value
saloum_det,bench_cycles,33336
saloum_det,bench_throughput_mbps,139.766
saloum_det,cell_area_um2,1.00504e+06
saloum_det,core_area_um2,3.33723e+06
saloum_det,die_area_um2,3.42e+06
saloum_det,excepted_endpoints,448
saloum_det,exceptions,10
saloum_det,hold_slack_ns,-0.044762
saloum_det,max_delays_ns,7
saloum_det,period_ns,7.1428
saloum_det,power_mw,145.952
saloum_det,setup_slack_ns,-1.38715
saloum_det,synth_cells,102230
saloum_det,timed_endpoints,20128
saloum_det,wire_length_um,2.9699e+06
