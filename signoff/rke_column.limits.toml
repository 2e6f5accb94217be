# rke_column: one column-encoder partition, hardened once and placed four times

kind = "block"
kit = "asap7"

# twice the planned 65,000 cells of a partition
cells = 130000

# the partition's share of the 3% static drop per rail; the top has the rest
[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# partitions route on M1 to M6, their grid included
[routing]
top_layer = "M6"
top_supply_layer = "M6"
