name,figure,value
eukelade,bench_cycles_per_ctu,6144
eukelade,bench_latency_cycles,10
eukelade,cell_area_um2,11760
eukelade,core_area_um2,24719.3
eukelade,die_area_um2,26126.4
eukelade,excepted_endpoints,648
eukelade,exceptions,20
eukelade,hold_slack_ns,0.008283
eukelade,max_delays_ns,1.176
eukelade,period_ns,1.176
eukelade,power_mw,43.9861
eukelade,setup_slack_ns,0.032177
eukelade,synth_cells,52470
eukelade,timed_endpoints,80466
eukelade,wire_length_um,413742
eukelade4,bench_cycles_per_ctu,6144
eukelade4,bench_latency_cycles,10
eukelade4,cell_area_um2,15715.1
eukelade4,core_area_um2,32804.8
eukelade4,die_area_um2,34422.8
eukelade4,excepted_endpoints,664
eukelade4,exceptions,20
eukelade4,hold_slack_ns,0.005599
eukelade4,max_delays_ns,1.176
eukelade4,period_ns,1.176
eukelade4,power_mw,58.8493
eukelade4,setup_slack_ns,0.015152
eukelade4,synth_cells,69860
eukelade4,timed_endpoints,106298
eukelade4,wire_length_um,585310
eukelade4_eco,bench_cycles_per_ctu,6144
eukelade4_eco,bench_latency_cycles,10
eukelade4_eco,cell_area_um2,15715.1
eukelade4_eco,core_area_um2,32804.8
eukelade4_eco,die_area_um2,34422.8
eukelade4_eco,excepted_endpoints,664
eukelade4_eco,exceptions,20
eukelade4_eco,hold_slack_ns,0.005568
eukelade4_eco,max_delays_ns,1.176
eukelade4_eco,period_ns,1.176
eukelade4_eco,power_mw,58.8492
eukelade4_eco,setup_slack_ns,0.015239
eukelade4_eco,synth_cells,70059
eukelade4_eco,timed_endpoints,106306
eukelade4_eco,wire_length_um,585521
eukelade4_lp,bench_cycles_per_ctu,6144
eukelade4_lp,bench_latency_cycles,10
eukelade4_lp,cell_area_um2,15716.8
eukelade4_lp,core_area_um2,32804.8
eukelade4_lp,die_area_um2,34422.8
eukelade4_lp,excepted_endpoints,664
eukelade4_lp,exceptions,20
eukelade4_lp,hold_slack_ns,0.007288
eukelade4_lp,max_delays_ns,1.176
eukelade4_lp,period_ns,1.176
eukelade4_lp,power_mw,45.6941
eukelade4_lp,setup_slack_ns,0.017237
eukelade4_lp,synth_cells,69874
eukelade4_lp,timed_endpoints,106321
eukelade4_lp,wire_length_um,588562
