#------------------------------------------------------------------------------
# mersin_srt_900.toml  Mersin-SRT top sign-off at the 900 MHz speed grade
#------------------------------------------------------------------------------

# The layout and netlists are those of the 800 MHz grade. The design
# description of the grade clocks the testbench at 1.111 ns, so that power
# and drop come from a workload run at this grade's period.

# The supply sources are the points on M9 under each bump, which the bump
# script writes from the floorplan
include = ["signoff/mersin_srt_900.limits.toml", "flow/top/power_sources.toml"]
design  = "designs/mersin_srt_900.json"

[files]
synth = "build/synth/mersin_srt/synth.v"
def   = "build/mersin_srt/final.def"
gds   = "build/mersin_srt/final.gds"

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
