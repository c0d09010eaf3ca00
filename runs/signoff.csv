name,figure,value
mec,bench_column_cycles,256.12
mec,bench_column_stall_allowance,0.12
mec,bench_latency_cycles,270
mec,bench_mbist_cycles,5382
mec,bench_stall_excess_cycles,0
mec,cell_area_um2,27178.3
mec,column_cycles_net,256
mec,core_area_um2,69448.5
mec,die_area_um2,70615
mec,excepted_endpoints,61226
mec,exceptions,55
mec,hold_slack_ns,0.002398
mec,max_delays_ns,13
mec,period_ns,1
mec,power_mw,93.6485
mec,setup_slack_ns,0.023583
mec,synth_cells,174832
mec,timed_endpoints,248592
mec,wire_length_um,1.74554e+06
