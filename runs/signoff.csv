name,figure,value
mec,bench_column_cycles,256.12
mec,bench_column_stall_allowance,0.12
mec,bench_latency_cycles,270
mec,bench_mbist_cycles,5382
mec,cell_area_um2,23286.3
mec,column_cycles_net,256
mec,core_area_um2,63526.8
mec,die_area_um2,64642.6
mec,excepted_endpoints,51890
mec,exceptions,55
mec,hold_slack_ns,0.008651
mec,max_delays_ns,13
mec,period_ns,1
mec,power_mw,93.0438
mec,setup_slack_ns,0.025145
mec,synth_cells,142228
mec,timed_endpoints,267198
mec,wire_length_um,1.13063e+06
