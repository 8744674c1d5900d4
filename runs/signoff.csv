name,figure,value
maupin_tr,bench_idle_end_ns,2102
maupin_tr,bench_idle_start_ns,1067
maupin_tr,bench_latency_cycles,10
maupin_tr,bench_samples_per_kcycle,32000
maupin_tr,bench_symbols_per_kcycle,26672
maupin_tr,bench_workload_end_ns,2209
maupin_tr,bench_workload_start_ns,1268
maupin_tr,cell_area_um2,6810.76
maupin_tr,core_area_um2,282343
maupin_tr,die_area_um2,284644
maupin_tr,excepted_endpoints,968
maupin_tr,exceptions,15
maupin_tr,hold_slack_ns,0.010019
maupin_tr,max_delays_ns,0.941
maupin_tr,period_ns,0.941
maupin_tr,power_mw,516.954
maupin_tr,setup_slack_ns,0.01371
maupin_tr,synth_cells,22333
maupin_tr,timed_endpoints,27733
maupin_tr,wire_length_um,1.08969e+06
tr_tile,cell_area_um2,8213.96
tr_tile,core_area_um2,13167.6
tr_tile,die_area_um2,13667.9
tr_tile,excepted_endpoints,0
tr_tile,exceptions,2
tr_tile,hold_slack_ns,0.005902
tr_tile,period_ns,0.941
tr_tile,power_mw,29.8519
tr_tile,setup_slack_ns,0.01213
tr_tile,synth_cells,55478
tr_tile,timed_endpoints,15808
tr_tile,wire_length_um,220968
