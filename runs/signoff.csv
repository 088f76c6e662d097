name,figure,value
aardwolf_jam,bench_cycles,13838
aardwolf_jam,bench_latency_max_ns,60.44
aardwolf_jam,bench_min_tx_clk_phase_ps,588
aardwolf_jam,bench_throughput_pct,100
aardwolf_jam,cell_area_um2,9054.06
aardwolf_jam,core_area_um2,26261.5
aardwolf_jam,die_area_um2,26966.2
aardwolf_jam,excepted_endpoints,796
aardwolf_jam,exceptions,13
aardwolf_jam,hold_slack_ns,0.012523
aardwolf_jam,max_delays_ns,0.88889
aardwolf_jam,period_ns,0.88889
aardwolf_jam,power_mw,111.311
aardwolf_jam,setup_slack_ns,0
aardwolf_jam,synth_cells,44004
aardwolf_jam,timed_endpoints,89152
aardwolf_jam,wire_length_um,355898
aardwolf_jam_1250,bench_cycles,15375
aardwolf_jam_1250,bench_latency_max_ns,58.64
aardwolf_jam_1250,bench_min_tx_clk_phase_ps,588
aardwolf_jam_1250,bench_throughput_pct,100
aardwolf_jam_1250,cell_area_um2,9013.78
aardwolf_jam_1250,core_area_um2,26261.5
aardwolf_jam_1250,die_area_um2,26966.2
aardwolf_jam_1250,excepted_endpoints,796
aardwolf_jam_1250,exceptions,13
aardwolf_jam_1250,hold_slack_ns,0.013973
aardwolf_jam_1250,max_delays_ns,0.8
aardwolf_jam_1250,period_ns,0.8
aardwolf_jam_1250,power_mw,120.983
aardwolf_jam_1250,setup_slack_ns,0.087245
aardwolf_jam_1250,synth_cells,44234
aardwolf_jam_1250,timed_endpoints,89152
aardwolf_jam_1250,wire_length_um,344722
aardwolf_jam_eco1,bench_cycles,13838
aardwolf_jam_eco1,bench_latency_max_ns,60.44
aardwolf_jam_eco1,bench_min_tx_clk_phase_ps,588
aardwolf_jam_eco1,bench_throughput_pct,100
aardwolf_jam_eco1,cell_area_um2,9054.65
aardwolf_jam_eco1,core_area_um2,26261.5
aardwolf_jam_eco1,die_area_um2,26966.2
aardwolf_jam_eco1,excepted_endpoints,796
aardwolf_jam_eco1,exceptions,13
aardwolf_jam_eco1,hold_slack_ns,0.012528
aardwolf_jam_eco1,max_delays_ns,0.88889
aardwolf_jam_eco1,period_ns,0.88889
aardwolf_jam_eco1,power_mw,111.311
aardwolf_jam_eco1,setup_slack_ns,0
aardwolf_jam_eco1,synth_cells,44028
aardwolf_jam_eco1,timed_endpoints,89152
aardwolf_jam_eco1,wire_length_um,356399
aardwolf_jam_eco2,bench_cycles,15375
aardwolf_jam_eco2,bench_latency_max_ns,58.64
aardwolf_jam_eco2,bench_min_tx_clk_phase_ps,588
aardwolf_jam_eco2,bench_throughput_pct,100
aardwolf_jam_eco2,cell_area_um2,9063.83
aardwolf_jam_eco2,core_area_um2,26261.5
aardwolf_jam_eco2,die_area_um2,26966.2
aardwolf_jam_eco2,excepted_endpoints,796
aardwolf_jam_eco2,exceptions,13
aardwolf_jam_eco2,hold_slack_ns,0.011135
aardwolf_jam_eco2,max_delays_ns,0.8
aardwolf_jam_eco2,period_ns,0.8
aardwolf_jam_eco2,power_mw,92.792
aardwolf_jam_eco2,setup_slack_ns,0.015612
aardwolf_jam_eco2,synth_cells,50957
aardwolf_jam_eco2,timed_endpoints,89284
aardwolf_jam_eco2,wire_length_um,367133
aardwolf_jam_fix,bench_cycles,15375
aardwolf_jam_fix,bench_latency_max_ns,58.64
aardwolf_jam_fix,bench_min_tx_clk_phase_ps,588
aardwolf_jam_fix,bench_throughput_pct,100
aardwolf_jam_fix,cell_area_um2,9290.49
aardwolf_jam_fix,core_area_um2,26261.5
aardwolf_jam_fix,die_area_um2,26966.2
aardwolf_jam_fix,excepted_endpoints,788
aardwolf_jam_fix,exceptions,13
aardwolf_jam_fix,hold_slack_ns,0.013825
aardwolf_jam_fix,max_delays_ns,0.8
aardwolf_jam_fix,period_ns,0.8
aardwolf_jam_fix,power_mw,92.4803
aardwolf_jam_fix,setup_slack_ns,0.045951
aardwolf_jam_fix,synth_cells,45923
aardwolf_jam_fix,timed_endpoints,89129
aardwolf_jam_fix,wire_length_um,361553
aardwolf_jam_lp,bench_cycles,15375
aardwolf_jam_lp,bench_latency_max_ns,58.64
aardwolf_jam_lp,bench_min_tx_clk_phase_ps,588
aardwolf_jam_lp,bench_throughput_pct,100
aardwolf_jam_lp,cell_area_um2,8981.66
aardwolf_jam_lp,core_area_um2,26261.5
aardwolf_jam_lp,die_area_um2,26966.2
aardwolf_jam_lp,excepted_endpoints,796
aardwolf_jam_lp,exceptions,13
aardwolf_jam_lp,hold_slack_ns,0.014092
aardwolf_jam_lp,max_delays_ns,0.8
aardwolf_jam_lp,period_ns,0.8
aardwolf_jam_lp,power_mw,92.788
aardwolf_jam_lp,setup_slack_ns,0.015663
aardwolf_jam_lp,synth_cells,44034
aardwolf_jam_lp,timed_endpoints,89248
aardwolf_jam_lp,wire_length_um,366670
aardwolf_jam_spares,bench_cycles,15375
aardwolf_jam_spares,bench_latency_max_ns,58.64
aardwolf_jam_spares,bench_min_tx_clk_phase_ps,588
aardwolf_jam_spares,bench_throughput_pct,100
aardwolf_jam_spares,cell_area_um2,9063.83
aardwolf_jam_spares,core_area_um2,26261.5
aardwolf_jam_spares,die_area_um2,26966.2
aardwolf_jam_spares,excepted_endpoints,796
aardwolf_jam_spares,exceptions,13
aardwolf_jam_spares,hold_slack_ns,0.010326
aardwolf_jam_spares,max_delays_ns,0.8
aardwolf_jam_spares,period_ns,0.8
aardwolf_jam_spares,power_mw,92.7746
aardwolf_jam_spares,setup_slack_ns,0.041983
aardwolf_jam_spares,synth_cells,44034
aardwolf_jam_spares,timed_endpoints,89248
aardwolf_jam_spares,wire_length_um,365965
aardwolf_jam_xl,bench_cycles,15375
aardwolf_jam_xl,bench_latency_max_ns,58.64
aardwolf_jam_xl,bench_min_tx_clk_phase_ps,588
aardwolf_jam_xl,bench_throughput_pct,100
aardwolf_jam_xl,cell_area_um2,9562.86
aardwolf_jam_xl,core_area_um2,32261.5
aardwolf_jam_xl,die_area_um2,33042.2
aardwolf_jam_xl,excepted_endpoints,796
aardwolf_jam_xl,exceptions,13
aardwolf_jam_xl,hold_slack_ns,0.013649
aardwolf_jam_xl,max_delays_ns,0.8
aardwolf_jam_xl,period_ns,0.8
aardwolf_jam_xl,power_mw,106.437
aardwolf_jam_xl,setup_slack_ns,0.043282
aardwolf_jam_xl,synth_cells,46479
aardwolf_jam_xl,timed_endpoints,94072
aardwolf_jam_xl,wire_length_um,392757
aardwolf_jam_xlfix,bench_cycles,15375
aardwolf_jam_xlfix,bench_latency_max_ns,58.64
aardwolf_jam_xlfix,bench_min_tx_clk_phase_ps,588
aardwolf_jam_xlfix,bench_throughput_pct,100
aardwolf_jam_xlfix,cell_area_um2,9869.54
aardwolf_jam_xlfix,core_area_um2,32261.5
aardwolf_jam_xlfix,die_area_um2,33042.2
aardwolf_jam_xlfix,excepted_endpoints,784
aardwolf_jam_xlfix,exceptions,13
aardwolf_jam_xlfix,hold_slack_ns,0.012828
aardwolf_jam_xlfix,max_delays_ns,0.8
aardwolf_jam_xlfix,period_ns,0.8
aardwolf_jam_xlfix,power_mw,106.815
aardwolf_jam_xlfix,setup_slack_ns,0.04328
aardwolf_jam_xlfix,synth_cells,48238
aardwolf_jam_xlfix,timed_endpoints,93917
aardwolf_jam_xlfix,wire_length_um,417184
