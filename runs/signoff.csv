name,figure,value
fpe,bench_frame_cycles,66338
fpe,bench_latency_cycles,83143
fpe,bench_snr_db,64.5
fpe,cell_area_um2,14695.9
fpe,core_area_um2,69750.1
fpe,die_area_um2,72099.3
fpe,excepted_endpoints,152
fpe,exceptions,11
fpe,hold_slack_ns,0.003869
fpe,max_delays_ns,1
fpe,period_ns,1
fpe,power_mw,173.745
fpe,setup_slack_ns,0.013688
fpe,synth_cells,100062
fpe,timed_endpoints,84935
fpe,wire_length_um,691828
