name,figure,value
fpe,bench_frame_cycles,66338
fpe,bench_latency_cycles,83143
fpe,bench_snr_db,64.5
fpe,cell_area_um2,14641.6
fpe,core_area_um2,69569.8
fpe,die_area_um2,71921.8
fpe,excepted_endpoints,152
fpe,exceptions,12
fpe,hold_slack_ns,0.005051
fpe,max_delays_ns,1
fpe,period_ns,1
fpe,power_mw,173.499
fpe,setup_slack_ns,0.023769
fpe,synth_cells,100062
fpe,timed_endpoints,68780
fpe,wire_length_um,693966
