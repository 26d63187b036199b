name,figure,value
mau_stage,bench_cycles,1691
mau_stage,bench_steady_end_ns,1446
mau_stage,bench_steady_start_ns,408
mau_stage,cell_area_um2,5379.41
mau_stage,core_area_um2,18173.8
mau_stage,die_area_um2,18775
mau_stage,excepted_endpoints,0
mau_stage,exceptions,2
mau_stage,hold_slack_ns,0.012235
mau_stage,period_ns,0.943
mau_stage,power_mw,76.1155
mau_stage,setup_slack_ns,0.054435
mau_stage,synth_cells,26798
mau_stage,timed_endpoints,26560
mau_stage,wire_length_um,343100
mau_top-base,bench_cycles,23979
mau_top-base,bench_latency_cycles,42
mau_top-base,bench_steady_end_ns,15929
mau_top-base,bench_steady_start_ns,14798
mau_top-base,bench_vectors_per_cycle,2
mau_top-base,cell_area_um2,5920.81
mau_top-base,core_area_um2,129542
mau_top-base,die_area_um2,131345
mau_top-base,excepted_endpoints,1156
mau_top-base,exceptions,12
mau_top-base,hold_slack_ns,0.004802
mau_top-base,max_delays_ns,0.943
mau_top-base,period_ns,0.943
mau_top-base,power_mw,357.879
mau_top-base,setup_slack_ns,0.111742
mau_top-base,synth_cells,22765
mau_top-base,timed_endpoints,45354
mau_top-base,wire_length_um,477513
mau_top-base-eco,bench_cycles,23979
mau_top-base-eco,bench_latency_cycles,42
mau_top-base-eco,bench_steady_end_ns,15929
mau_top-base-eco,bench_steady_start_ns,14798
mau_top-base-eco,bench_vectors_per_cycle,2
mau_top-base-eco,cell_area_um2,6097.57
mau_top-base-eco,core_area_um2,129542
mau_top-base-eco,die_area_um2,131345
mau_top-base-eco,excepted_endpoints,1156
mau_top-base-eco,exceptions,12
mau_top-base-eco,hold_slack_ns,0.01036
mau_top-base-eco,max_delays_ns,0.943
mau_top-base-eco,period_ns,0.943
mau_top-base-eco,power_mw,356.047
mau_top-base-eco,setup_slack_ns,0.059487
mau_top-base-eco,synth_cells,22765
mau_top-base-eco,timed_endpoints,45356
mau_top-base-eco,wire_length_um,484466
mau_top-strip,bench_cycles,23979
mau_top-strip,bench_latency_cycles,42
mau_top-strip,bench_steady_end_ns,15929
mau_top-strip,bench_steady_start_ns,14798
mau_top-strip,bench_vectors_per_cycle,2
mau_top-strip,cell_area_um2,6043.09
mau_top-strip,core_area_um2,116368
mau_top-strip,die_area_um2,118126
mau_top-strip,excepted_endpoints,1156
mau_top-strip,exceptions,12
mau_top-strip,hold_slack_ns,0.010264
mau_top-strip,max_delays_ns,0.943
mau_top-strip,period_ns,0.943
mau_top-strip,power_mw,359.251
mau_top-strip,setup_slack_ns,0.10901
mau_top-strip,synth_cells,22765
mau_top-strip,timed_endpoints,45354
mau_top-strip,wire_length_um,538020
mau_top-strip-eco,bench_cycles,23979
mau_top-strip-eco,bench_latency_cycles,42
mau_top-strip-eco,bench_steady_end_ns,15929
mau_top-strip-eco,bench_steady_start_ns,14798
mau_top-strip-eco,bench_vectors_per_cycle,2
mau_top-strip-eco,cell_area_um2,5961.44
mau_top-strip-eco,core_area_um2,116368
mau_top-strip-eco,die_area_um2,118126
mau_top-strip-eco,excepted_endpoints,1156
mau_top-strip-eco,exceptions,12
mau_top-strip-eco,hold_slack_ns,0.00936
mau_top-strip-eco,max_delays_ns,0.943
mau_top-strip-eco,period_ns,0.943
mau_top-strip-eco,power_mw,356.741
mau_top-strip-eco,setup_slack_ns,0.04562
mau_top-strip-eco,synth_cells,22765
mau_top-strip-eco,timed_endpoints,45356
mau_top-strip-eco,wire_length_um,534031
