#!/bin/bash
#------------------------------------------------------------------------------
# power_off.sh  Power-off simulation of the tiles
#------------------------------------------------------------------------------

set -u

out=${1:-build/verify/power_off}
design=${DESIGN:-design.json}
sim=${SIM_RUN:-tools/sim.sh}
mkdir -p "$out"

# Macro and clock gate models, the RTL, the reference model, the bench
{
    echo model/fakeram7_256x256.v
    echo model/asap7_icg.v
    echo model/asap7_and.v
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" || exit 1
    echo model/srt_model.sv
    echo checks/power_off_tb.sv
} > "$out/files.f" || { echo "power_off: no file list"; exit 1; }

# Flops start at 0, so that any unknown value comes from the tiles
$sim -s 1 -z power_off_tb "$out/files.f" "$out/sim.log"
status=$?

if [ $status -eq 0 ] && grep -q "^POWER OFF PASS" "$out/sim.log"; then
    echo "power_off: pass"
    exit 0
fi
grep -m 5 -E "POWER OFF FAIL|rror" "$out/sim.log"
echo "power_off: fail (exit $status), see $out/sim.log"
exit 1
