# Gilgit-LBC top level: the specification's limits
kind = "block"
kit = "asap7"
# twice the estimate of 15,000 cells of the top's own
cells = 30000

[limits]
# static drop share of the 3% per rail budget: 2.5% on the top's grid,
# 0.5% inside each partition
ir_drop_pct = 2.5

# the top routes to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# 3 mW taken for each SRAM macro, added to its Liberty's own power, so
# that no macro is taken at less than 3 mW
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# 1.125 GHz; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = "clk_t2"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.05333]

[[timing.clock]]
name = "clk_t4"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.10667]

[[timing.clock]]
name = "clk_p2*"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.05333]
optional = true

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets, functional mode
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.71]

[[timing.port]]
name = "tx*"
modes = ["func"]
output_ns = [0.0, 0.71]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

[[timing.port]]
name = "rt_*"
modes = ["func"]
input_ns = [0.0, 1.95]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.40]

# one message per two clk_p2 cycles on every port
[[goal]]
figure = "bench_msgs_per_kcycle"
min = 500

# fixed west-to-east latency of at most 12 clk_p2 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

[[goal]]
figure = "latency_spread"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline: four 192 x 38 um partition strips at 52% starting utilization,
# two plain channels of at most 12 um, the SRAM band and the north band
[[goal]]
figure = "die_area_um2"
max = 49000
