name,figure,value
eukelade,bench_cycles_per_ctu,6144
eukelade,bench_latency_cycles,10
eukelade,cell_area_um2,12041
eukelade,core_area_um2,24719.3
eukelade,die_area_um2,26126.4
eukelade,excepted_endpoints,712
eukelade,exceptions,24
eukelade,hold_slack_ns,0.005692
eukelade,max_delays_ns,1.176
eukelade,period_ns,1.176
eukelade,power_mw,44.0764
eukelade,setup_slack_ns,0.030807
eukelade,synth_cells,54207
eukelade,timed_endpoints,82140
eukelade,wire_length_um,413687
eukelade4,bench_cycles_per_ctu,6144
eukelade4,bench_latency_cycles,10
eukelade4,cell_area_um2,16114.3
eukelade4,core_area_um2,32804.8
eukelade4,die_area_um2,34422.8
eukelade4,excepted_endpoints,728
eukelade4,exceptions,24
eukelade4,hold_slack_ns,0.003619
eukelade4,max_delays_ns,1.176
eukelade4,period_ns,1.176
eukelade4,power_mw,59.3337
eukelade4,setup_slack_ns,0.028728
eukelade4,synth_cells,71509
eukelade4,timed_endpoints,108562
eukelade4,wire_length_um,636504
eukelade4_eco,bench_cycles_per_ctu,6144
eukelade4_eco,bench_latency_cycles,10
eukelade4_eco,cell_area_um2,16114.3
eukelade4_eco,core_area_um2,32804.8
eukelade4_eco,die_area_um2,34422.8
eukelade4_eco,excepted_endpoints,728
eukelade4_eco,exceptions,24
eukelade4_eco,hold_slack_ns,0.003935
eukelade4_eco,max_delays_ns,1.176
eukelade4_eco,period_ns,1.176
eukelade4_eco,power_mw,59.3346
eukelade4_eco,setup_slack_ns,0.02873
eukelade4_eco,synth_cells,71590
eukelade4_eco,timed_endpoints,108570
eukelade4_eco,wire_length_um,636744
eukelade4_lp,bench_cycles_per_ctu,6144
eukelade4_lp,bench_latency_cycles,10
eukelade4_lp,cell_area_um2,16173.4
eukelade4_lp,core_area_um2,32804.8
eukelade4_lp,die_area_um2,34422.8
eukelade4_lp,excepted_endpoints,728
eukelade4_lp,exceptions,24
eukelade4_lp,hold_slack_ns,0.006009
eukelade4_lp,max_delays_ns,1.176
eukelade4_lp,period_ns,1.176
eukelade4_lp,power_mw,46.3696
eukelade4_lp,setup_slack_ns,0.021175
eukelade4_lp,synth_cells,71525
eukelade4_lp,timed_endpoints,108636
eukelade4_lp,wire_length_um,672956
