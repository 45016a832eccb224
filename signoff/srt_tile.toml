#------------------------------------------------------------------------------
# srt_tile.toml  Sign-off configuration of the sort tile
#------------------------------------------------------------------------------

include = "signoff/srt_tile.limits.toml"
design  = "designs/srt_tile.json"

# Supply sources are left out until the tile's grid exists.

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

[[mode]]
name = "shift"
sdc  = ["constraints/srt_tile_shift.sdc"]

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
# power controller) takes 60% of the period, which leaves 40% to the tile.
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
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
