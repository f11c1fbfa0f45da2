name,figure,value
qam_tile,bench_align_cycles_max,763
qam_tile,bench_full_load_end_ns,12018
qam_tile,bench_full_load_start_ns,4337
qam_tile,bench_handoff_cycles_max,9
qam_tile,bench_idle_end_ns,28597
qam_tile,bench_idle_start_ns,25597
qam_tile,bench_input_stall_cycles,0
qam_tile,bench_merge_only_end_ns,23538
qam_tile,bench_merge_only_start_ns,13081
qam_tile,bench_vector_max,29
qam_tile,cell_area_um2,3997.85
qam_tile,core_area_um2,6517.33
qam_tile,die_area_um2,6870.75
qam_tile,excepted_endpoints,0
qam_tile,exceptions,3
qam_tile,hold_slack_ns,0.009341
qam_tile,period_ns,1
qam_tile,power_mw,3.25671
qam_tile,setup_slack_ns,0.031772
qam_tile,synth_cells,20422
qam_tile,timed_endpoints,27966
qam_tile,wire_length_um,165408
qam_top,bench_align_cycles_max,763
qam_top,bench_full_load_end_ns,12018
qam_top,bench_full_load_start_ns,4337
qam_top,bench_handoff_cycles_max,9
qam_top,bench_idle_end_ns,28597
qam_top,bench_idle_start_ns,25597
qam_top,bench_input_stall_cycles,0
qam_top,bench_merge_only_end_ns,23538
qam_top,bench_merge_only_start_ns,13081
qam_top,bench_vector_max,29
qam_top,cell_area_um2,6682.06
qam_top,core_area_um2,145800
qam_top,die_area_um2,147461
qam_top,excepted_endpoints,192
qam_top,exceptions,15
qam_top,hold_slack_ns,0.009117
qam_top,max_delays_ns,1
qam_top,period_ns,1
qam_top,power_mw,71.715
qam_top,setup_slack_ns,0.03527
qam_top,synth_cells,37602
qam_top,timed_endpoints,43601
qam_top,wire_length_um,1.30464e+06
