name,figure,value
fpe,bench_frame_cycles,66338
fpe,bench_latency_cycles,83143
fpe,bench_snr_db,64.5
fpe,cell_area_um2,14704.5
fpe,core_area_um2,69750.1
fpe,die_area_um2,72099.3
fpe,excepted_endpoints,152
fpe,exceptions,12
fpe,hold_slack_ns,0.000903
fpe,max_delays_ns,1
fpe,period_ns,1
fpe,power_mw,172.656
fpe,setup_slack_ns,0.022899
fpe,synth_cells,100805
fpe,timed_endpoints,68332
fpe,wire_length_um,696806
