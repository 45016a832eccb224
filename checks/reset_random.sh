#!/bin/bash
#------------------------------------------------------------------------------
# reset_random.sh  Testbench reset runs from random start states
#------------------------------------------------------------------------------

set -u

out=${1:-build/verify/reset_random}
seeds=${SEEDS:-1 2 3 4}
design=${DESIGN:-design.json}
sim=${SIM_RUN:-tools/sim.sh}
mkdir -p "$out"

# The RTL and the testbench of the design description
python3 - "$design" > "$out/files.f" <<'PY' || { echo "reset_random: no file list"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
print("model/fakeram7_256x256.v")
print("model/asap7_icg.v")
print("model/asap7_and.v")
print("\n".join(design["files"] + design["bench"]["files"]))
PY

# Every run of the testbench whose name is a reset test
mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "test=resets" in p]' "$design")
[ ${#runs[@]} -gt 0 ] || { echo "reset_random: no reset run in $design"; exit 1; }

failed=0
for seed in $seeds; do
    for run in "${runs[@]}"; do
        name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
        log="$out/${name}_start${seed}.log"
        read -ra plusargs <<< "$run"
        $sim -s "$seed" -r "$seed:mersin_srt" srt_tb "$out/files.f" "$log" "${plusargs[@]}"
        status=$?
        if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
           && ! grep -q "BENCH FAIL" "$log"; then
            echo "reset_random: start $seed, $run: pass"
        else
            echo "reset_random: start $seed, $run: fail (exit $status), see $log"
            grep -m 3 "BENCH FAIL" "$log"
            failed=1
        fi
    done
done
exit $failed
