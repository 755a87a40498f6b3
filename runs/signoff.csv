name,figure,value
hhd_cluster,bench_pair_rate_mpps,5602
hhd_cluster,cell_area_um2,7366.38
hhd_cluster,core_area_um2,95329
hhd_cluster,die_area_um2,124415
hhd_cluster,excepted_endpoints,2820
hhd_cluster,exceptions,42
hhd_cluster,hold_slack_ns,0.00697
hhd_cluster,max_delays_ns,6.386
hhd_cluster,period_ns,0.714
hhd_cluster,power_mw,601.094
hhd_cluster,setup_slack_ns,0.016146
hhd_cluster,synth_cells,29957
hhd_cluster,timed_endpoints,62420
hhd_cluster,wire_length_um,341355
hhd_cluster-lock_lost,bench_pair_rate_mpps,5603
hhd_cluster-lock_lost,cell_area_um2,7370.96
hhd_cluster-lock_lost,core_area_um2,95329
hhd_cluster-lock_lost,die_area_um2,124415
hhd_cluster-lock_lost,excepted_endpoints,2820
hhd_cluster-lock_lost,exceptions,42
hhd_cluster-lock_lost,hold_slack_ns,0.006967
hhd_cluster-lock_lost,max_delays_ns,6.386
hhd_cluster-lock_lost,period_ns,0.714
hhd_cluster-lock_lost,power_mw,598.808
hhd_cluster-lock_lost,setup_slack_ns,0.016146
hhd_cluster-lock_lost,synth_cells,29932
hhd_cluster-lock_lost,timed_endpoints,62426
hhd_cluster-lock_lost,wire_length_um,344175
hhd_slice,bench_pair_rate_mpps,1488.2
hhd_slice,cell_area_um2,10784.8
hhd_slice,core_area_um2,21058.2
hhd_slice,die_area_um2,21707.2
hhd_slice,excepted_endpoints,0
hhd_slice,exceptions,4
hhd_slice,hold_slack_ns,0.00804
hhd_slice,period_ns,0.672
hhd_slice,power_mw,139.866
hhd_slice,setup_slack_ns,0.012925
hhd_slice,synth_cells,57645
hhd_slice,timed_endpoints,62348
hhd_slice,wire_length_um,374046
