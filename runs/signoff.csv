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
eukelade4,cell_area_um2,15560
eukelade4,core_area_um2,32804.8
eukelade4,die_area_um2,34422.8
eukelade4,excepted_endpoints,664
eukelade4,exceptions,20
eukelade4,hold_slack_ns,0.007296
eukelade4,max_delays_ns,1.176
eukelade4,period_ns,1.176
eukelade4,power_mw,58.6713
eukelade4,setup_slack_ns,0.020731
eukelade4,synth_cells,69860
eukelade4,timed_endpoints,106137
eukelade4,wire_length_um,587606
