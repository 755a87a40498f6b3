name,figure,value
hhd_cluster,bench_pair_rate_mpps,5603
hhd_cluster,cell_area_um2,7260.23
hhd_cluster,core_area_um2,95329
hhd_cluster,die_area_um2,124415
hhd_cluster,excepted_endpoints,2810
hhd_cluster,exceptions,46
hhd_cluster,hold_slack_ns,0.008159
hhd_cluster,max_delays_ns,6.386
hhd_cluster,period_ns,0.714
hhd_cluster,power_mw,386.817
hhd_cluster,setup_slack_ns,0.020197
hhd_cluster,synth_cells,30271
hhd_cluster,timed_endpoints,82887
hhd_cluster,wire_length_um,336749
hhd_slice,bench_pair_rate_mpps,1488.2
hhd_slice,cell_area_um2,10765.4
hhd_slice,core_area_um2,21058.2
hhd_slice,die_area_um2,21707.2
hhd_slice,excepted_endpoints,0
hhd_slice,exceptions,6
hhd_slice,hold_slack_ns,0.005608
hhd_slice,period_ns,0.672
hhd_slice,power_mw,90.0222
hhd_slice,setup_slack_ns,0.016072
hhd_slice,synth_cells,57970
hhd_slice,timed_endpoints,91817
hhd_slice,wire_length_um,365223
