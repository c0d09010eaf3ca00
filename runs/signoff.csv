name,figure,value
mec,bench_column_cycles,256.12
mec,bench_column_stall_allowance,0.12
mec,bench_latency_cycles,270
mec,bench_mbist_cycles,5382
mec,bench_stall_excess_cycles,0
mec,cell_area_um2,26861
mec,column_cycles_net,256
mec,core_area_um2,67212.6
mec,die_area_um2,68360.4
mec,excepted_endpoints,61338
mec,exceptions,55
mec,hold_slack_ns,0.007966
mec,max_delays_ns,13
mec,period_ns,1
mec,power_mw,92.8192
mec,setup_slack_ns,0.040066
mec,synth_cells,170970
mec,timed_endpoints,248347
mec,wire_length_um,1.63195e+06
