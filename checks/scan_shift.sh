#!/bin/bash
#------------------------------------------------------------------------------
# scan_shift.sh  Shift simulation through every chain of the netlists
#------------------------------------------------------------------------------

set -u

top_netlist=${1:?top netlist expected}
tile_netlist=${2:?tile netlist expected}
out=${3:-build/verify/scan_shift}
cells=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
sim=${SIM_RUN:-tools/sim.sh}
mkdir -p "$out"

for file in "$top_netlist" "$tile_netlist"; do
    [ -f "$file" ] || { echo "scan_shift: $file not found"; exit 1; }
done
ls "$cells"/asap7sc7p5t_*.v > /dev/null 2>&1 || { echo "scan_shift: no cell models in $cells"; exit 1; }

# The kit models only the regular threshold cells. The netlists also use the
# low and super-low ones, whose function is the same, so renamed copies of
# the cell modules are made for them.
python3 - "$cells" "$out/cells_other_vt.v" <<'PY' || { echo "scan_shift: no cell copies"; exit 1; }
import glob, re, sys
copies = []
for path in sorted(glob.glob(sys.argv[1] + "/asap7sc7p5t_*.v")) + [sys.argv[1] + "/empty.v"]:
    for body in re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", open(path).read(), re.M | re.S):
        for vt in ("L", "SL"):
            copies.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, body))
open(sys.argv[2], "w").write("\n\n".join(copies) + "\n")
PY

# Kit cell models, the macro model, both netlists and the bench
{
    ls "$cells"/asap7sc7p5t_*.v "$cells"/empty.v
    echo "$out/cells_other_vt.v"
    echo model/fakeram7_256x256.v
    echo "$tile_netlist"
    echo "$top_netlist"
    echo checks/scan_shift_tb.sv
} > "$out/files.f"

$sim -s 1 -g scan_shift_tb "$out/files.f" "$out/sim.log"
status=$?

if [ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$out/sim.log"; then
    grep "longest" "$out/sim.log"
    echo "scan_shift: pass"
    exit 0
fi
grep -m 5 -E "SCAN SHIFT FAIL|rror" "$out/sim.log"
echo "scan_shift: fail (exit $status), see $out/sim.log"
exit 1
