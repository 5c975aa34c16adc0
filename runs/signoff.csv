name,figure,value
rusel_lpd,bench_latency_cycles,8
rusel_lpd,bench_rx_bits_per_cycle,256
rusel_lpd,cell_area_um2,6434.52
rusel_lpd,core_area_um2,31927.1
rusel_lpd,die_area_um2,32049.5
rusel_lpd,excepted_endpoints,1244
rusel_lpd,exceptions,22
rusel_lpd,hold_slack_ns,0.005186
rusel_lpd,max_delays_ns,10.941
rusel_lpd,period_ns,0.941
rusel_lpd,power_mw,176.112
rusel_lpd,setup_slack_ns,0.018503
rusel_lpd,synth_cells,37885
rusel_lpd,timed_endpoints,37950
rusel_lpd,wire_length_um,433689
rusel_lpd_eco1,bench_latency_cycles,8
rusel_lpd_eco1,bench_rx_bits_per_cycle,256
rusel_lpd_eco1,cell_area_um2,6438.4
rusel_lpd_eco1,core_area_um2,31927.1
rusel_lpd_eco1,die_area_um2,32049.5
rusel_lpd_eco1,excepted_endpoints,1252
rusel_lpd_eco1,exceptions,22
rusel_lpd_eco1,hold_slack_ns,0.00861
rusel_lpd_eco1,max_delays_ns,10.941
rusel_lpd_eco1,period_ns,0.941
rusel_lpd_eco1,power_mw,176.684
rusel_lpd_eco1,setup_slack_ns,0.004185
rusel_lpd_eco1,synth_cells,38206
rusel_lpd_eco1,timed_endpoints,37954
rusel_lpd_eco1,wire_length_um,438042
