# Gilgit-LBC port partition: the specification's limits
kind = "block"
kit = "asap7"
# twice the estimate of 25,000 cells
cells = 50000

[limits]
# static drop share of the 3% per rail budget: 0.5% inside the partition,
# 2.5% on the top's grid
ir_drop_pct = 0.5

# partitions route M1 to M6
[routing]
top_layer = "M6"

# 1.125 GHz; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = "clk_p2"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.05333]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline: a wide strip at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7400
