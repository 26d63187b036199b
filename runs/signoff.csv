name,figure,value
mau_stage,bench_cycles,23215
mau_stage,bench_latency_cycles,42
mau_stage,bench_steady_end_ns,15209
mau_stage,bench_steady_start_ns,14077
mau_stage,bench_vectors_per_cycle,2
mau_stage,cell_area_um2,5620.11
mau_stage,core_area_um2,18536.5
mau_stage,die_area_um2,19142.4
mau_stage,excepted_endpoints,0
mau_stage,exceptions,2
mau_stage,hold_slack_ns,0.009082
mau_stage,period_ns,0.943
mau_stage,power_mw,75.5882
mau_stage,setup_slack_ns,0.0347
mau_stage,synth_cells,31584
mau_stage,timed_endpoints,26400
mau_stage,wire_length_um,333571
