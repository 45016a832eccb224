#!/bin/bash
#------------------------------------------------------------------------------
# selftest.sh  Each of the project's own layout checks on a planted bad input
#------------------------------------------------------------------------------
# Every case copies a real input, plants one fault in it, runs the check and
# expects it to fail with the message that names the fault. A case whose
# input is missing counts as missed, as does a check that passes the fault.
#
#   checks/selftest.sh BUILD_DIR OUT_DIR

set -u
build=${1:?build folder expected}
out=${2:-$build/checks/selftest}
mkdir -p "$out"
pnr=${CHECK_PNR:-openroad -no_splash -exit}
missed=0
caught=0

# expect NAME PATTERN LOG COMMAND...: the command must fail and its log must
# hold PATTERN
expect() {
    local name=$1 pattern=$2 log=$3
    shift 3
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -E "$pattern" "$log"; then
        echo "caught  $name: $(grep -m1 -E "$pattern" "$log" | cut -c1-150)"
        caught=$((caught + 1))
    else
        echo "MISSED  $name (exit $status, see $log)"
        missed=$((missed + 1))
    fi
}

# need FILE...: a case without its input counts as missed
need() {
    for file in "$@"; do
        if [ ! -s "$file" ]; then
            echo "MISSED  $case: no input $file"
            missed=$((missed + 1))
            return 1
        fi
    done
}

# One flop's SI taken off its chain in a DEF: the ( INST SI ) connection of
# the tenth flop of the first chain in the chain list is removed
cut_chain_def() {
    python3 - "$1" "$2" "$3" <<'PY'
import re, sys
chains, source, target = sys.argv[1:]
names = [line.strip() for line in open(chains) if line.startswith("  ")]
flop = names[9]
text = open(source).read()
connection = "( %s SI )" % flop
if connection not in text:
    sys.exit("no connection %s in %s" % (connection, source))
open(target, "w").write(text.replace(connection, "", 1))
print("cut", flop)
PY
}

#------------------------------------------------------------------------------
# Floorplan and scan checks of both levels
#------------------------------------------------------------------------------

case=floorplan-top
if need "$build/mersin_srt/3_place.def" "$build/mersin_srt/reports/scan_chains.txt" "$build/srt_tile/views/srt_tile.lef"; then
    cut_chain_def "$build/mersin_srt/reports/scan_chains.txt" "$build/mersin_srt/3_place.def" "$out/top_cut_chain.def" > "$out/top_cut_chain.txt"
    expect "top chain with one flop cut off" "^FAIL  chains/ports" "$out/floorplan_top.log" \
        env CHECK_DEF="$out/top_cut_chain.def" TILE_LEF="$build/srt_tile/views/srt_tile.lef" $pnr flow/check_top_floorplan.tcl
fi

case=floorplan-tile
if need "$build/srt_tile/placed.def" "$build/srt_tile/reports/scan_chains.txt"; then
    cut_chain_def "$build/srt_tile/reports/scan_chains.txt" "$build/srt_tile/placed.def" "$out/tile_cut_chain.def" > "$out/tile_cut_chain.txt"
    expect "tile chain with one flop cut off" "^FAIL  chains/ports" "$out/floorplan_tile.log" \
        env TILE_BUILD="$build/srt_tile" CHECK_DEF="$out/tile_cut_chain.def" $pnr flow/check_floorplan.tcl
fi

#------------------------------------------------------------------------------
# Limits set below the measured figures
#------------------------------------------------------------------------------

case=slvt
if need "$build/srt_tile/final.v"; then
    expect "SLVT share against a limit of 0.1%" "SLVT share .* is over 0.1" "$out/slvt.log" \
        env SLVT_LEVEL=srt_tile SLVT_SOURCE="$build/srt_tile/final.v" SLVT_LIMIT_PCT=0.1 $pnr checks/check_slvt.tcl
fi

case=bus
if need "$build/mersin_srt/final.def" "$build/srt_tile/views/srt_tile.lef"; then
    expect "bus stages against a limit of 1" "over the budget of 1" "$out/bus.log" \
        env BUS_DEF="$build/mersin_srt/final.def" BUS_TILE_LEF="$build/srt_tile/views/srt_tile.lef" \
            BUS_MAX_STAGES=1 BUS_STAGES=2 $pnr checks/check_bus.tcl
fi

case=ir-sum
if need "$build/so/mersin_srt/report.json" "$build/so/srt_tile/report.json"; then
    expect "drop sum against a limit of 0.1%" "^FAIL drop of both levels" "$out/ir_sum.log" \
        tclsh checks/check_ir_sum.tcl "$build/so/mersin_srt/report.json" "$build/so/srt_tile/report.json" 0.1
fi

case=scan-shift
if need "$build/mersin_srt/final.v" "$build/srt_tile/final.v" "$build/mersin_srt/reports/scan_chains.txt"; then
    # The tenth flop of the first top chain takes its scan input from a tie
    python3 - "$build/mersin_srt/reports/scan_chains.txt" "$build/mersin_srt/final.v" "$out/top_cut_chain.v" <<'PY' > "$out/top_cut_chain_v.txt"
import re, sys
chains, source, target = sys.argv[1:]
names = [line.strip() for line in open(chains) if line.startswith("  ")]
flop = names[9].replace("\\", "")
text = open(source).read()
start = text.find("\\" + flop + " ")
if start < 0:
    sys.exit("no instance %s in %s" % (flop, source))
end = text.find(");", start)
body = text[start:end]
cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
if count != 1:
    sys.exit("instance %s has %d SI pins" % (flop, count))
open(target, "w").write(text[:start] + cut + text[end:])
print("cut", flop)
PY
    expect "top chain whose tenth flop reads a tie" "SCAN SHIFT FAIL: chain 128" "$out/scan_shift.log" \
        checks/scan_shift.sh "$out/top_cut_chain.v" "$build/srt_tile/final.v" "$out/scan_shift"
fi

echo "selftest: $caught faults caught, $missed missed"
[ $missed -eq 0 ]
