#!/bin/bash
#------------------------------------------------------------------------------
# four_state.sh  Four-state boot check of the top
#------------------------------------------------------------------------------

set -u

out=${1:-build/verify/four_state}
design=${DESIGN:-design.json}
sim=${SIM_RUN:-tools/sim.sh}
mkdir -p "$out"

# Macro and clock gate models, the RTL of the design description, the bench
{
    echo model/fakeram7_256x256.v
    echo model/asap7_icg.v
    echo model/asap7_and.v
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" || exit 1
    echo checks/four_state_tb.sv
} > "$out/files.f" || { echo "four_state: no file list"; exit 1; }

$sim -s 1 four_state_tb "$out/files.f" "$out/sim.log"
status=$?

if [ $status -eq 0 ] && grep -q "^FOUR STATE PASS" "$out/sim.log"; then
    echo "four_state: pass"
    exit 0
fi
grep -m 5 "FOUR STATE FAIL" "$out/sim.log"
echo "four_state: fail (exit $status), see $out/sim.log"
exit 1
