name,figure,value
mau_stage,bench_cycles,1691
mau_stage,bench_steady_end_ns,1446
mau_stage,bench_steady_start_ns,408
mau_stage,cell_area_um2,5267.3
mau_stage,core_area_um2,18028.7
mau_stage,die_area_um2,18628
mau_stage,excepted_endpoints,0
mau_stage,exceptions,2
mau_stage,hold_slack_ns,0.009021
mau_stage,period_ns,0.943
mau_stage,power_mw,75.7256
mau_stage,setup_slack_ns,0.026143
mau_stage,synth_cells,26436
mau_stage,timed_endpoints,26400
mau_stage,wire_length_um,343683
mau_top-base,bench_cycles,23215
mau_top-base,bench_latency_cycles,42
mau_top-base,bench_steady_end_ns,15209
mau_top-base,bench_steady_start_ns,14077
mau_top-base,bench_vectors_per_cycle,2
mau_top-base,cell_area_um2,5871.02
mau_top-base,core_area_um2,128155
mau_top-base,die_area_um2,129948
mau_top-base,excepted_endpoints,1156
mau_top-base,exceptions,12
mau_top-base,hold_slack_ns,0.010458
mau_top-base,max_delays_ns,0.943
mau_top-base,period_ns,0.943
mau_top-base,power_mw,355.696
mau_top-base,setup_slack_ns,0.064705
mau_top-base,synth_cells,22747
mau_top-base,timed_endpoints,45182
mau_top-base,wire_length_um,475360
mau_top-strip,bench_cycles,23215
mau_top-strip,bench_latency_cycles,42
mau_top-strip,bench_steady_end_ns,15209
mau_top-strip,bench_steady_start_ns,14077
mau_top-strip,bench_vectors_per_cycle,2
mau_top-strip,cell_area_um2,5884.43
mau_top-strip,core_area_um2,115054
mau_top-strip,die_area_um2,116802
mau_top-strip,excepted_endpoints,1156
mau_top-strip,exceptions,12
mau_top-strip,hold_slack_ns,0.009305
mau_top-strip,max_delays_ns,0.943
mau_top-strip,period_ns,0.943
mau_top-strip,power_mw,357.277
mau_top-strip,setup_slack_ns,0.058897
mau_top-strip,synth_cells,22747
mau_top-strip,timed_endpoints,45182
mau_top-strip,wire_length_um,533258
