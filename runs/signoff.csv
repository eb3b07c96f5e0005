name,figure,value
rgu,bench_launch_latency_cycles,11
rgu,bench_slice_read_beats_per_cycle,0.966
rgu,bench_slice_write_beats_per_cycle,0.954
rgu,bench_unit_read_beats_per_cycle,1.969
rgu,bench_unit_write_beats_per_cycle,2
rgu,cell_area_um2,8062.73
rgu,core_area_um2,207381
rgu,die_area_um2,211417
rgu,excepted_endpoints,0
rgu,exceptions,2
rgu,hold_slack_ns,0.004376
rgu,period_ns,0.909
rgu,power_mw,537.243
rgu,setup_slack_ns,0.048677
rgu,synth_cells,33445
rgu,timed_endpoints,53464
rgu,wire_length_um,1.47393e+06
rgu_eco,bench_launch_latency_cycles,11
rgu_eco,bench_slice_read_beats_per_cycle,0.918
rgu_eco,bench_slice_write_beats_per_cycle,0.914
rgu_eco,bench_unit_read_beats_per_cycle,1.969
rgu_eco,bench_unit_write_beats_per_cycle,2
rgu_eco,cell_area_um2,8008.37
rgu_eco,core_area_um2,207381
rgu_eco,die_area_um2,211417
rgu_eco,excepted_endpoints,332
rgu_eco,exceptions,4
rgu_eco,hold_slack_ns,0.006706
rgu_eco,multicycles,3
rgu_eco,period_ns,0.909
rgu_eco,power_mw,532.294
rgu_eco,setup_slack_ns,0.038838
rgu_eco,synth_cells,33480
rgu_eco,timed_endpoints,53168
rgu_eco,wire_length_um,1.46624e+06
rgu_slice,bench_launch_latency_cycles,11
rgu_slice,bench_slice_read_beats_per_cycle,0.966
rgu_slice,bench_slice_write_beats_per_cycle,0.954
rgu_slice,bench_unit_read_beats_per_cycle,1.969
rgu_slice,bench_unit_write_beats_per_cycle,2
rgu_slice,cell_area_um2,4187.7
rgu_slice,core_area_um2,17124.6
rgu_slice,die_area_um2,17695.4
rgu_slice,excepted_endpoints,0
rgu_slice,exceptions,2
rgu_slice,hold_slack_ns,0.012548
rgu_slice,period_ns,0.909
rgu_slice,power_mw,62.8135
rgu_slice,setup_slack_ns,0.048585
rgu_slice,synth_cells,19111
rgu_slice,timed_endpoints,26646
rgu_slice,wire_length_um,294302
