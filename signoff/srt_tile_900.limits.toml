# Mersin-SRT sort tile (switchable supply, VDD_SORT), specification limits of
# the 900 MHz speed grade (DDR5-7200 controller clock). The same layout also
# signs off at 800 MHz under srt_tile.limits.toml; only the core clock's
# period differs.
kind = "block"
kit = "asap7"

# Planned size: 18,500 instances a tile at 26 cells a row, as the first
# full-size synthesis counted them (first estimate 26,000); ceiling set at
# twice that
cells = 37000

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
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# ---------------------------------------------------------------- goals
# Outline at RTL freeze: 58% utilization at an aspect of 2.5 (49.25 x 123.12 um)
[[goal]]
figure = "die_area_um2"
max = 6100
