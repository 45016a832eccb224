# Mersin-SRT top level (always-on spine, VDD), specification limits
kind = "block"
kit = "asap7"

# Planned size: 69,000 top-level instances, as the first full-size synthesis
# counted them at 26 cells a row (the first estimate of 18,000 left out the
# merge tree's and packer's record registers and the inverter behind each
# scan flop's QN); ceiling set at twice that
cells = 138000

[limits]
# 3% at 1.25 times peak power equals 2.4% at the peak workload (static drop is linear in current).
# The 2.4% is shared out: 2.0% for the top grid down to the tile pins, 0.4% inside each tile.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each run-buffer macro counts as 10 mW
macro_mw.fakeram7_256x256 = 10.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "clk"
modes = ["func", "tiles_off"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fab_clk"
modes = ["func", "tiles_off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# ---------------------------------------------------------------- ports
[[timing.port]]
name = "fab_in_*"
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "fab_out_*"
modes = ["func", "tiles_off"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

# ---------------------------------------------------------------- goals
# Sustained input rate of the workload run, in records per 1000 core cycles (full stream: 640)
[[goal]]
figure = "bench_records_per_kcycle"
min = 640

# Outline at RTL freeze: two rows of four tiles at 58% utilization, 12 um
# channels, the spine and the edge strips (303.53 x 406.35 um), read as the
# layout's bounding box
[[goal]]
figure = "die_area_um2"
max = 123500

# Power of the top's own cells at the peak workload (the macros and the
# tiles left out), about 15% below the 46 mW of release 1.2 at 800 MHz
[[goal]]
figure = "top_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 39.0
