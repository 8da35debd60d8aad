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
