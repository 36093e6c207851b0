name,figure,value
kaunas_rcb,bench_lane_rate_permille,1000
kaunas_rcb,bench_max_drain_latency,7
kaunas_rcb,bench_max_write_latency,9
kaunas_rcb,bench_write_latency_spread,0
kaunas_rcb,cell_area_um2,15500.8
kaunas_rcb,core_area_um2,43206.3
kaunas_rcb,die_area_um2,45071.1
kaunas_rcb,excepted_endpoints,2480
kaunas_rcb,exceptions,10
kaunas_rcb,hold_slack_ns,0.001108
kaunas_rcb,max_delays_ns,13.5
kaunas_rcb,period_ns,1
kaunas_rcb,power_mw,166.424
kaunas_rcb,setup_slack_ns,-0.006062
kaunas_rcb,synth_cells,105232
kaunas_rcb,timed_endpoints,70860
kaunas_rcb,wire_length_um,703321
