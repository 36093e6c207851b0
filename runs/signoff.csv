name,figure,value
kaunas_rcb,bench_lane_rate_permille,1000
kaunas_rcb,bench_max_drain_latency,7
kaunas_rcb,bench_max_write_latency,9
kaunas_rcb,bench_write_latency_spread,0
kaunas_rcb,cell_area_um2,16377.6
kaunas_rcb,core_area_um2,43206.3
kaunas_rcb,die_area_um2,45071.1
kaunas_rcb,excepted_endpoints,2488
kaunas_rcb,exceptions,10
kaunas_rcb,hold_slack_ns,0.007296
kaunas_rcb,max_delays_ns,13.5
kaunas_rcb,period_ns,1
kaunas_rcb,power_mw,167.37
kaunas_rcb,setup_slack_ns,0.0094
kaunas_rcb,synth_cells,115115
kaunas_rcb,timed_endpoints,73546
kaunas_rcb,wire_length_um,801802
kaunas_rcb_1100,bench_lane_rate_permille,1000
kaunas_rcb_1100,bench_max_drain_latency,7
kaunas_rcb_1100,bench_max_write_latency,9
kaunas_rcb_1100,bench_write_latency_spread,0
kaunas_rcb_1100,cell_area_um2,16791.6
kaunas_rcb_1100,core_area_um2,43206.3
kaunas_rcb_1100,die_area_um2,45071.1
kaunas_rcb_1100,excepted_endpoints,2488
kaunas_rcb_1100,exceptions,10
kaunas_rcb_1100,hold_slack_ns,0.008293
kaunas_rcb_1100,max_delays_ns,13.409
kaunas_rcb_1100,period_ns,0.909
kaunas_rcb_1100,power_mw,186.199
kaunas_rcb_1100,setup_slack_ns,0.005315
kaunas_rcb_1100,synth_cells,114703
kaunas_rcb_1100,timed_endpoints,74258
kaunas_rcb_1100,wire_length_um,794890
kaunas_rcb_eco,bench_lane_rate_permille,1000
kaunas_rcb_eco,bench_max_drain_latency,7
kaunas_rcb_eco,bench_max_write_latency,9
kaunas_rcb_eco,bench_write_latency_spread,0
kaunas_rcb_eco,cell_area_um2,16378.7
kaunas_rcb_eco,core_area_um2,43206.3
kaunas_rcb_eco,die_area_um2,45071.1
kaunas_rcb_eco,excepted_endpoints,2488
kaunas_rcb_eco,exceptions,10
kaunas_rcb_eco,hold_slack_ns,0.006624
kaunas_rcb_eco,max_delays_ns,13.5
kaunas_rcb_eco,period_ns,1
kaunas_rcb_eco,power_mw,167.374
kaunas_rcb_eco,setup_slack_ns,0.009406
kaunas_rcb_eco,synth_cells,114480
kaunas_rcb_eco,timed_endpoints,73554
kaunas_rcb_eco,wire_length_um,801862
