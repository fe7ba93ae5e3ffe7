name,figure,value
moco,beat_cycles_per_lane,4
moco,bench_cycles_per_beat,2
moco,bench_lanes,2
moco,bench_latency_cycles,61
moco,cell_area_um2,716124
moco,core_area_um2,3.21442e+06
moco,die_area_um2,3.24968e+06
moco,excepted_endpoints,3164
moco,exceptions,32
moco,hold_slack_ns,0.009737
moco,max_delays_ns,48.333
moco,period_ns,8.333
moco,power_mw,43.7625
moco,setup_slack_ns,0.381998
moco,synth_cells,41671
moco,timed_endpoints,41207
moco,wire_length_um,2.87749e+06
