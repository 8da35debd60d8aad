kind = "block"
kit = "asap7"

# four-lane derivative: 68,172 cells at trial synthesis (LANES = 4), about
# 70,000 with the configuration numbers; the ceiling is twice that
cells = 140000

[timing]
max_fanout = 24

# core clock at SS, 0.63 V, 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# AHB-Lite clock, asynchronous to the core clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# sample inputs, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# reconstructed samples, east edge
[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.59]

# compressed stream, east edge
[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# AHB-Lite, south edge
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram7_256x32 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one CTU per lane every 6,144 cycles in the sustained workload
[[goal]]
figure = "bench_cycles_per_ctu"
max = 6144

# one CTU per lane every 6,144 cycles in every run whose senders never pause and
# whose receiver holds cmp_ready at 1, lanes that end 17-beat bursts together
# included
[[goal]]
figure = "bench_max_cycles_per_ctu"
max = 6144

# input to reconstructed output, fixed, at most 12 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline at 53% utilization at the start of global placement (cells as scan
# flops, taps and eight SRAMs over the core), about 3:2, with the 2.16 um core
# margin: 52.5% to 53.5% of about 17,350 um2 gives a die of 34,050 to 34,680 um2,
# widened by 2% each way because the four-lane cell area is scaled from the
# three-lane netlist
[[goal]]
figure = "die_area_um2"
min = 33400
max = 35400
