name,figure,value
mpt,bench_dropped_snapshots,0
mpt,bench_error_passthrough_cycles,2
mpt,bench_eval_cycles,1037
mpt,bench_snapshot_interval_cycles,8
mpt,bench_snapshot_passthrough_cycles,2
mpt,cell_area_um2,1.49607e+06
mpt,core_area_um2,3.38752e+06
mpt,die_area_um2,3.40377e+06
mpt,excepted_endpoints,302
mpt,exceptions,9
mpt,hold_slack_ns,0.108947
mpt,max_delays_ns,67.518
mpt,period_ns,7.518
mpt,power_mw,124.012
mpt,setup_slack_ns,0.32624
mpt,synth_cells,132767
mpt,timed_endpoints,42557
mpt,wire_length_um,5.15769e+06
