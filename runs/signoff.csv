name,figure,value
mpt,bench_dropped_snapshots,0
mpt,bench_error_passthrough_cycles,2
mpt,bench_eval_cycles,1037
mpt,bench_snapshot_interval_cycles,8
mpt,bench_snapshot_passthrough_cycles,2
mpt,cell_area_um2,1.48797e+06
mpt,core_area_um2,3.38752e+06
mpt,die_area_um2,3.40377e+06
mpt,excepted_endpoints,298
mpt,exceptions,9
mpt,hold_slack_ns,0.097492
mpt,max_delays_ns,67.518
mpt,period_ns,7.518
mpt,power_mw,124.953
mpt,setup_slack_ns,0.269572
mpt,synth_cells,132471
mpt,timed_endpoints,42547
mpt,wire_length_um,5.12798e+06
