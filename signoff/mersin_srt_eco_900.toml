#------------------------------------------------------------------------------
# mersin_srt_eco_900.toml  Status-clear top sign-off at 900 MHz
#------------------------------------------------------------------------------

# The layout and netlists are those of the 800 MHz grade. The design
# description of the grade clocks the testbench at 1.111 ns, so that power
# and drop come from a workload run at this grade's period.

# The supply sources are the points on M9 under each bump, which the bump
# script writes from the floorplan
include = ["signoff/mersin_srt_eco_900.limits.toml", "flow/top/power_sources.toml"]
design  = "designs/mersin_srt_eco_900.json"

[files]
synth = "build/eco/synth/mersin_srt/synth.v"
def   = "build/eco/mersin_srt/final.def"
gds   = "build/eco/mersin_srt/final.gds"

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mersin_srt_func.sdc"]
vars = { grade = "900" }

[[mode]]
name = "shift"
sdc  = ["constraints/mersin_srt_shift.sdc"]
vars = { grade = "900" }

[[mode]]
name = "tiles_off"
sdc  = ["constraints/mersin_srt_tiles_off.sdc"]
vars = { grade = "900" }

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
# The kit's model of the run buffer macro ORs writes, so the project's own
# model stands in for it.
[[macro]]
name  = "fakeram7_256x256"
model = ["model/fakeram7_256x256.v"]

[[macro]]
name = "srt_tile"
lef  = "build/srt_tile/views/srt_tile.lef"
gds  = "build/srt_tile/views/srt_tile.gds"
lib  = { slow = "build/srt_tile/views/srt_tile_slow.lib", typical = "build/srt_tile/views/srt_tile_typical.lib", fast = "build/srt_tile/views/srt_tile_fast.lib" }
# The tile's own whole sign-off run at this grade, which make signoff
# writes there
report = "build/so/srt_tile_900/report.json"

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["pmu_sleep_req"]
reason = "the chip's power management unit drives the request with no clock of ours, and srt_pwr_ctrl takes it through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "fab_rst_n"]
modes  = ["func", "tiles_off"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"

# Shift has an entry of its own, so that a reset bypass or a scan mux on a
# reset synchronizer would show there alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "fab_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers stay out of the scan chains, so shift keeps the functional reset scheme"

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan, and the top's scan outputs are tied low in the RTL"

#------------------------------------------------------------------------------
# Coverage
#------------------------------------------------------------------------------
[[coverage.exclude]]
module = "srt_pwr_ctrl"
text   = ["default:"]
reason = "the sequencer resets to SETTLE and moves only between its eleven named states, so no input reaches the codes 11 to 15 that the default arm returns to SETTLE"

#------------------------------------------------------------------------------
# Faults
#------------------------------------------------------------------------------
# A stuck bit in the macro model must end the memory test with bist_fail set
[[fault]]
patch = "tests/faults/stuck_macro_bit.patch"
fails = "bench"

#------------------------------------------------------------------------------
# Frozen base and goals of the change
#------------------------------------------------------------------------------
# The change is metal only: the routed base is the start, and every mask from
# V5 up stands as it is there. The netlist is held but for the cells that the
# change reconnects, listed below (flow/change/edit.tcl writes the same list
# to changed_cells.txt).
[frozen]
start  = "build/mersin_srt/final.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree", "netlist"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g42_ao21", "spare_g42_nor2_a", "spare_g43_ao21", "spare_g43_drive", "spare_g48_ao21",
          "spare_g51_ao21", "spare_g52_ao21", "spare_g52_nand2_a", "spare_g52_nor2_a", "spare_g52_nor2_b",
          "_103891_", "_103893_", "_103895_", "_103897_", "_118395_"]
reason = "the ten spares take the count-15 decode, its driver and the five new next-state gates; the four inverters ahead of the flags' D pins and the count error's NOR2 move one input each onto the new gates"

# No cell is added, removed or moved, and only the 30 nets that the change
# names are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
