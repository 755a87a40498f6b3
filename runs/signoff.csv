name,figure,value
hhd_slice,bench_pair_rate_mpps,1488.2
hhd_slice,cell_area_um2,10784.8
hhd_slice,core_area_um2,21058.2
hhd_slice,die_area_um2,21707.2
hhd_slice,excepted_endpoints,0
hhd_slice,exceptions,4
hhd_slice,hold_slack_ns,0.00804
hhd_slice,period_ns,0.672
hhd_slice,power_mw,139.807
hhd_slice,setup_slack_ns,0.012925
hhd_slice,synth_cells,57645
hhd_slice,timed_endpoints,62348
hhd_slice,wire_length_um,374046
