#------------------------------------------------------------------------------
# srt_tile_900.toml  Sort tile sign-off at the 900 MHz speed grade
#------------------------------------------------------------------------------

# The layout and netlists are those of the 800 MHz grade. The design
# description of the grade clocks the testbench at 1.111 ns, so that power
# and drop come from a workload run at this grade's period.
include = "signoff/srt_tile_900.limits.toml"
design  = "designs/srt_tile_900.json"

# The grid ends in M6 straps that are the tile's supply pins, and the top
# joins every strap from M7. Drop is therefore counted from those pins, and
# no other sources are given.

[files]
synth = "build/synth/srt_tile/synth.v"
def   = "build/srt_tile/final.def"
gds   = "build/srt_tile/final.gds"

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/srt_tile_func.sdc"]
vars = { grade = "900" }

[[mode]]
name = "shift"
sdc  = ["constraints/srt_tile_shift.sdc"]
vars = { grade = "900" }

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
# The tile is tested where it stands in the top's testbench, so the run
# buffer macro of the top needs the project's own model here too.
[[macro]]
name  = "fakeram7_256x256"
model = ["model/fakeram7_256x256.v"]

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------
# The top's side of every tile port (key registers, clamps, merge leaf and
# power controller) takes 667 ps in both speed grades, 60% of the 900 MHz
# period, so one tile layout serves both grades with one boundary.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_ns   = [0, 0.667]
output_ns  = [0, 0.667]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5
against    = "mean"

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_ns   = [0, 6.0]
output_ns  = [0, 6.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5
against    = "mean"

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan, and scan_out is tied low in the RTL"

#------------------------------------------------------------------------------
# Power
#------------------------------------------------------------------------------
# The full-rate run with random keys keeps every row inserting, which is the
# peak workload of the tile.
[power]
workload = "test=workload"

#------------------------------------------------------------------------------
# Faults
#------------------------------------------------------------------------------
# A stuck bit in the macro model must end the memory test with bist_fail set
[[fault]]
patch = "tests/faults/stuck_macro_bit.patch"
fails = "bench"
