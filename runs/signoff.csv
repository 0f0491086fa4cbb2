name,figure,value
rru_bank,bench_header_latency_cycles,10
rru_bank,bench_rsp_beats_per_kcycle,1000
rru_bank,cell_area_um2,4042.17
rru_bank,core_area_um2,9304.14
rru_bank,die_area_um2,9741.77
rru_bank,excepted_endpoints,0
rru_bank,exceptions,2
rru_bank,hold_slack_ns,0.005323
rru_bank,period_ns,1.111
rru_bank,power_mw,49.403
rru_bank,setup_slack_ns,0.013992
rru_bank,synth_cells,22016
rru_bank,timed_endpoints,24058
rru_bank,wire_length_um,242307
rru_top,bench_header_latency_cycles,10
rru_top,bench_rsp_beats_per_kcycle,1000
rru_top,cell_area_um2,5064.77
rru_top,core_area_um2,85996.3
rru_top,die_area_um2,87344.7
rru_top,excepted_endpoints,1708
rru_top,exceptions,14
rru_top,hold_slack_ns,-0.023429
rru_top,max_delays_ns,1.111
rru_top,period_ns,1.111
rru_top,power_mw,336.656
rru_top,setup_slack_ns,-0.14381
rru_top,synth_cells,23637
rru_top,timed_endpoints,33314
rru_top,wire_length_um,947073
