name,figure,value
eukelade,bench_cycles_per_ctu,6144
eukelade,bench_latency_cycles,10
eukelade,cell_area_um2,12587.1
eukelade,core_area_um2,25671.1
eukelade,die_area_um2,27100.6
eukelade,excepted_endpoints,648
eukelade,exceptions,20
eukelade,hold_slack_ns,0.001153
eukelade,max_delays_ns,1.176
eukelade,period_ns,1.176
eukelade,power_mw,44.4067
eukelade,setup_slack_ns,0.021658
eukelade,synth_cells,52470
eukelade,timed_endpoints,80466
eukelade,wire_length_um,416203
