name,figure,value
rru_bank,bench_header_latency_cycles,11
rru_bank,bench_rsp_beats_per_kcycle,1000
rru_bank,cell_area_um2,4042.17
rru_bank,core_area_um2,9304.14
rru_bank,die_area_um2,9741.77
rru_bank,excepted_endpoints,0
rru_bank,exceptions,2
rru_bank,hold_slack_ns,0.005323
rru_bank,period_ns,1.111
rru_bank,power_mw,49.2598
rru_bank,setup_slack_ns,0.013992
rru_bank,synth_cells,22016
rru_bank,timed_endpoints,41534
rru_bank,wire_length_um,242307
rru_bank-eco,bench_header_latency_cycles,11
rru_bank-eco,bench_rsp_beats_per_kcycle,1000
rru_bank-eco,cell_area_um2,4055.76
rru_bank-eco,cells_added_or_moved,243
rru_bank-eco,core_area_um2,9304.14
rru_bank-eco,die_area_um2,9741.77
rru_bank-eco,excepted_endpoints,0
rru_bank-eco,exceptions,2
rru_bank-eco,hold_slack_ns,0.003963
rru_bank-eco,period_ns,1.111
rru_bank-eco,power_mw,49.256
rru_bank-eco,setup_slack_ns,0.006935
rru_bank-eco,synth_cells,21387
rru_bank-eco,timed_endpoints,41555
rru_bank-eco,wire_length_um,247291
rru_top,bench_header_latency_cycles,11
rru_top,bench_rsp_beats_per_kcycle,1000
rru_top,cell_area_um2,6794.76
rru_top,core_area_um2,85996.3
rru_top,die_area_um2,87344.7
rru_top,excepted_endpoints,1644
rru_top,exceptions,14
rru_top,hold_slack_ns,0.00961
rru_top,max_delays_ns,1.111
rru_top,period_ns,1.111
rru_top,power_mw,343.242
rru_top,setup_slack_ns,0.008171
rru_top,synth_cells,31419
rru_top,timed_endpoints,72367
rru_top,wire_length_um,960096
rru_top-eco,bench_header_latency_cycles,11
rru_top-eco,bench_rsp_beats_per_kcycle,1000
rru_top-eco,cell_area_um2,6795.27
rru_top-eco,cells_added_or_moved,5
rru_top-eco,core_area_um2,85996.3
rru_top-eco,die_area_um2,87344.7
rru_top-eco,excepted_endpoints,1644
rru_top-eco,exceptions,14
rru_top-eco,hold_slack_ns,0.01042
rru_top-eco,max_delays_ns,1.111
rru_top-eco,period_ns,1.111
rru_top-eco,power_mw,343.229
rru_top-eco,setup_slack_ns,0.01052
rru_top-eco,synth_cells,31419
rru_top-eco,timed_endpoints,72367
rru_top-eco,wire_length_um,960099
