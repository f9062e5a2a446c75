name,figure,value
fse_engine,bench_cycles,117905
fse_engine,cell_area_um2,5364.01
fse_engine,core_area_um2,18237.4
fse_engine,die_area_um2,18442.9
fse_engine,excepted_endpoints,0
fse_engine,exceptions,1
fse_engine,hold_slack_ns,0.000768
fse_engine,period_ns,0.9375
fse_engine,power_mw,62.1803
fse_engine,setup_slack_ns,0.00535
fse_engine,synth_cells,26703
fse_engine,timed_endpoints,30156
fse_engine,wire_length_um,306236
fse_top,bench_cycles,39205
fse_top,bench_instructions_per_cycle,1
fse_top,bench_lane_evals_per_cycle,419.1
fse_top,bench_lane_occupancy,0.947
fse_top,bench_short_pattern_instructions_per_cycle,1
fse_top,bench_workload_begin_end_packets,590
fse_top,bench_workload_gate_packets,37819
fse_top,bench_workload_gate_share,0.9646
fse_top,bench_workload_lane_fill,0.9475
fse_top,bench_workload_nop_packets,796
fse_top,bench_workload_packets,39205
fse_top,bench_workload_slot_fill,0.8956
fse_top,bench_workload_slot_occupancy,0.9466
fse_top,bench_workload_valid_slots,67743
fse_top,cell_area_um2,2956.79
fse_top,core_area_um2,166237
fse_top,die_area_um2,168045
fse_top,excepted_endpoints,0
fse_top,exceptions,1
fse_top,hold_slack_ns,0.009895
fse_top,period_ns,0.9375
fse_top,power_mw,270.929
fse_top,setup_slack_ns,0.053148
fse_top,synth_cells,14264
fse_top,timed_endpoints,17508
fse_top,wire_length_um,298610
