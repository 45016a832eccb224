# Mersin-SRT sort tile (switchable supply, VDD_SORT), specification limits
kind = "block"
kit = "asap7"

# Planned size: 26,000 instances estimated per tile, ceiling set at twice that
cells = 52000

[limits]
# The tile's own share of the 2.4% peak-workload drop budget
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M6"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]
