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

case=macro-clock
if need "$build/mersin_srt/4_cts.odb"; then
    expect "run buffer macro clocked beside a gated register" "macro clock: the tree above .* passes .*ICG" \
        "$out/macro_clock.log" env CASE_DB="$build/mersin_srt/4_cts.odb" \
            CASE_UNGATED='u_run_buffer.macro_addr\[12\]$_DFF_P_' \
            CASE_GATED='u_out_pack.g_entry\[0\].data\[5\]$_DFF_P_' \
            ${FLAT_PNR:-$pnr} checks/macro_clock_case.tcl
    grep -q "^macro clock: control" "$out/macro_clock.log" \
        || { echo "MISSED  macro-clock: the control register did not pass"; missed=$((missed + 1)); caught=$((caught - 1)); }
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

#------------------------------------------------------------------------------
# Clamps, power intent, clock slew and flat timing
#------------------------------------------------------------------------------

case=tile-outputs
if need "$build/mersin_srt/final.def" "$build/srt_tile/views/srt_tile.lef"; then
    # The first buffer input of the DEF moves onto u_tile_0's run_valid net
    python3 - "$build/mersin_srt/final.def" "$out/top_extra_load.def" <<'PY' > "$out/top_extra_load.txt"
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
nets = text.index("\nNETS ")
tile_pin = "( u_tile_0 run_valid )"
at = text.index(tile_pin, nets)
match = re.compile(r"\( (\S+) A \)").search(text, nets)
while match and match.start() <= at <= match.end() + len(tile_pin):
    match = re.compile(r"\( (\S+) A \)").search(text, match.end())
load = match.group(0)
moved = text[:match.start()] + text[match.end():]
at = moved.index(tile_pin, nets)
moved = moved[:at + len(tile_pin)] + " " + load + moved[at + len(tile_pin):]
open(target, "w").write(moved)
print("moved", load)
PY
    expect "a tile output with a second load" "run_valid drives 2 pins" "$out/tile_outputs.log" \
        env CLAMP_DEF="$out/top_extra_load.def" CLAMP_TILE_LEF="$build/srt_tile/views/srt_tile.lef" \
            $pnr checks/check_tile_outputs.tcl
fi

case=upf
upf_netlist=$build/so/mersin_srt/layout/final.v
if need "$upf_netlist" "$build/checks/upf/rtl_names.txt" "$build/srt_tile/views/srt_tile.lef"; then
    { cat upf/mersin_srt.upf; echo "create_power_domain PD_PLANTED -elements {u_tile_9}"; } > "$out/planted.upf"
    expect "a domain of a tile that does not exist" "domain PD_PLANTED: no element u_tile_9" "$out/upf.log" \
        env UPF_FILE="$out/planted.upf" UPF_NETLIST="$upf_netlist" UPF_RTL_NAMES="$build/checks/upf/rtl_names.txt" \
            UPF_TILE_LEF="$build/srt_tile/views/srt_tile.lef" UPF_SCRATCH="$out/upf" ${UPF_PNR:-$pnr} checks/check_upf.tcl
fi

case=clock-slew
so=$build/so/mersin_srt
if need "$so/layout/final.v" "$so/parasitics/SS.spef" "$build/srt_tile/views/srt_tile_slow.lib"; then
    expect "clock pins against a limit of 1 ps" "clock pins over 1 ps" "$out/clock_slew.log" \
        env SLEW_SDC_DIR=constraints SLEW_LEVEL=mersin_srt SLEW_MODE=func SLEW_CORNER=slow SLEW_LIMIT_PS=1 \
            SLEW_NETLIST="$so/layout/final.v" SLEW_SPEF="$so/parasitics/SS.spef" \
            SLEW_TILE_LEF="$build/srt_tile/views/srt_tile.lef" SLEW_TILE_LIB="$build/srt_tile/views/srt_tile_slow.lib" \
            ${FLAT_PNR:-$pnr} checks/clock_slew.tcl
fi

case=flat-timing
tile_so=$build/so/srt_tile
if need "$so/layout/final.v" "$so/parasitics/SS.spef" "$tile_so/layout/final.v" "$tile_so/parasitics/SS.spef"; then
    # The 800 MHz grade's core clock cut from 1250 to 900 ps in the functional mode
    mkdir -p "$out/sdc"
    cp constraints/*.sdc "$out/sdc/"
    sed -i 's/{800 {func 1250 /{800 {func 900 /' "$out/sdc/mersin_srt.sdc"
    if grep -q "{func 900 " "$out/sdc/mersin_srt.sdc"; then
        expect "flat timing with the core clock at 900 ps" "func +slow: negative slack" "$out/flat_timing.log" \
            env grade=800 FLAT_SDC_DIR="$out/sdc" FLAT_MODE=func FLAT_CORNER=slow FLAT_CLOCKS=propagated \
                FLAT_TOP_NETLIST="$so/layout/final.v" FLAT_TILE_NETLIST="$tile_so/layout/final.v" \
                FLAT_TOP_SPEF="$so/parasitics/SS.spef" FLAT_TILE_SPEF="$tile_so/parasitics/SS.spef" \
                ${FLAT_PNR:-$pnr} checks/flat_timing.tcl
    else
        echo "MISSED  $case: the clock period could not be planted"
        missed=$((missed + 1))
    fi
fi

#------------------------------------------------------------------------------
# Timing model of the top
#------------------------------------------------------------------------------

case=model
views=$build/views
model_lib=$views/mersin_srt/mersin_srt_func_slow.lib
if need "$model_lib" "$views/mersin_srt/mersin_srt_800_func_slow.sdc" "$views/mersin_srt/mersin_srt.v" \
        "$views/mersin_srt/mersin_srt.spef" "$views/mersin_srt/mersin_srt.lef" \
        "$views/srt_tile/srt_tile.lef" "$views/srt_tile/srt_tile_slow.lib"; then
    # The late clock-to-output of m_axis_tvalid, rising, made 10% longer
    rm -f "$out/model_planted.lib"
    python3 - "$model_lib" "$out/model_planted.lib" <<'PY' > "$out/model_planted.txt"
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
start = text.find('pin("m_axis_tvalid") {')
end = text.find("\n    pin(", start)
if start < 0 or end < 0:
    sys.exit("no pin m_axis_tvalid in %s" % source)
pin = text[start:end]
late = [group for group in re.finditer(r"timing\(\) \{.*?\n      \}", pin, re.S) if "sdf_cond" not in group.group(0)]
if len(late) != 1:
    sys.exit("m_axis_tvalid has %d late arcs" % len(late))
group = late[0]
scale = lambda match: match.group(1) + re.sub(r"[-\d.]+", lambda number: "%.2f" % (1.1 * float(number.group(0))), match.group(2))
changed, count = re.subn(r"(cell_rise\(\w+\) \{\s*values)(\(.*?\);)", scale, group.group(0), flags=re.S)
if count != 1:
    sys.exit("m_axis_tvalid has %d late cell_rise tables" % count)
pin = pin[:group.start()] + changed + pin[group.end():]
open(target, "w").write(text[:start] + pin + text[end:])
print("scaled the late cell_rise of m_axis_tvalid by 1.1")
PY
    model_check() {
        for side in netlist model; do
            env MODEL_SIDE=$side MODEL_MODE=func MODEL_CORNER=slow \
                MODEL_SDC="$views/mersin_srt/mersin_srt_800_func_slow.sdc" MODEL_NETLIST="$views/mersin_srt/mersin_srt.v" \
                MODEL_SPEF="$views/mersin_srt/mersin_srt.spef" MODEL_TILE_LEF="$views/srt_tile/srt_tile.lef" \
                MODEL_TILE_LIB="$views/srt_tile/srt_tile_slow.lib" MODEL_LEF="$views/mersin_srt/mersin_srt.lef" \
                MODEL_LIB="$out/model_planted.lib" MODEL_TABLE="$out/model.$side.tsv" \
                ${FLAT_PNR:-$pnr} checks/check_model.tcl > "$out/model.$side.log" 2>&1
        done
        tclsh checks/check_model_sum.tcl "func slow" "$out/model.netlist.tsv" "$out/model.model.tsv" \
            "${MODEL_TOLERANCE_PS:-5}"
    }
    if [ -s "$out/model_planted.lib" ]; then
        expect "late clock-to-output of m_axis_tvalid 10% long" "over m_axis_tvalid setup rise" "$out/model.log" \
            model_check
    else
        echo "MISSED  $case: the model could not be planted"
        missed=$((missed + 1))
    fi
fi

#------------------------------------------------------------------------------
# Spare cells and fingerprints
#------------------------------------------------------------------------------

kit_lef=$FLOW_HOME/platforms/asap7/lef
spare_kinds="INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 AO21x1 BUFx6f HB1xp67 SDFHx1"
spare_kinds=$(printf "%s_ASAP7_75t_R " $spare_kinds)
top_spares() {
    python3 checks/check_spares.py --level mersin_srt --def "$1" --kinds "$spare_kinds" --limit 30 \
        --lef $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef \
        --lef $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $kit_lef/fakeram7_256x256.lef \
        --lef "$build/srt_tile/views/srt_tile.lef" --report "$2"
}

case=spares-kind
if need "$build/mersin_srt/final.def" "$build/srt_tile/views/srt_tile.lef"; then
    # Every XOR2x1 spare of the top taken out
    python3 - "$build/mersin_srt/final.def" "$out/top_no_xor.def" <<'PY' > "$out/top_no_xor.txt"
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
spare = re.compile(r"^ +- spare_g\d+_\w+ XOR2x1_ASAP7_75t_R .*\n", re.M)
count = len(spare.findall(text))
if count == 0:
    sys.exit("no XOR2x1 spare in %s" % source)
text = spare.sub("", text)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: "COMPONENTS %d ;" % (int(match.group(1)) - count), text,
              count=1, flags=re.M)
open(target, "w").write(text)
print("removed", count, "XOR2x1 spares")
PY
    expect "top without its XOR2x1 spares" "^FAIL  spares of mersin_srt: no spare of kind XOR2x1" "$out/spares_kind.log" \
        top_spares "$out/top_no_xor.def" "$out/spares_kind.txt"
fi

case=spares-group
if need "$build/mersin_srt/final.def" "$build/srt_tile/views/srt_tile.lef"; then
    # The group nearest to the most registers moved by half the die in x
    # and y, away from the centre
    python3 - "$build/mersin_srt/final.def" "$out/top_group_moved.def" <<'PY' > "$out/top_group_moved.txt"
import math, re, sys
source, target = sys.argv[1:]
text = open(source).read()
start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
place = re.compile(r"^( +- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \).*)$", re.M)
groups, registers = {}, []
for match in place.finditer(text, start, end):
    name, master, x, y = match.group(2), match.group(3), int(match.group(4)), int(match.group(5))
    group = re.match(r"spare_g(\d+)_", name)
    if group:
        groups.setdefault(group.group(1), []).append((x, y))
    elif re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", master):
        registers.append((x, y))
if not groups or not registers:
    sys.exit("no spare groups or no registers in %s" % source)
centres = {number: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
           for number, cells in groups.items()}
served = dict.fromkeys(centres, 0)
for x, y in registers:
    served[min(centres, key=lambda number: math.hypot(centres[number][0] - x, centres[number][1] - y))] += 1
moved = max(served, key=served.get)
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
cx, cy = centres[moved]
dx = (die[2] - die[0]) // 2 * (1 if cx < (die[0] + die[2]) / 2 else -1)
dy = (die[3] - die[1]) // 2 * (1 if cy < (die[1] + die[3]) / 2 else -1)
shift = lambda match: match.group(0) if not match.group(2).startswith("spare_g%s_" % moved) else \
    "%s%d %d%s" % (match.group(1), int(match.group(4)) + dx, int(match.group(5)) + dy, match.group(6))
open(target, "w").write(text[:start] + place.sub(shift, text[start:end]) + text[end:])
print("moved group", moved, "serving", served[moved], "registers by", dx, dy)
PY
    expect "top with its busiest spare group moved away" "^FAIL  spares of mersin_srt: register .* over the limit of 30 um" \
        "$out/spares_group.log" top_spares "$out/top_group_moved.def" "$out/spares_group.txt"
fi

case=fingerprint
if need "$build/srt_tile/final.def" "$build/srt_tile/final.gds"; then
    # The first logic cell of the tile's DEF moved right by one site
    python3 - "$build/srt_tile/final.def" "$out/tile_moved_cell.def" <<'PY' > "$out/tile_moved_cell.txt"
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
site = int(re.search(r"^ROW \S+ \S+ \S+ \S+ \S+ DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M).group(1))
start = text.index("\nCOMPONENTS ")
match = re.compile(r"^( +- (\S+) (?!FILLER|DECAP|TAPCELL)\S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \).*)$", re.M).search(text, start)
if not match:
    sys.exit("no placed logic cell in %s" % source)
moved = "%s%d%s" % (match.group(1), int(match.group(3)) + site, match.group(4))
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print("moved", match.group(2), "by", site)
PY
    fingerprint_py=${PYTHON_EXE:-python3}
    $fingerprint_py checks/fingerprint.py write srt_tile "$build/srt_tile/final.def" "$build/srt_tile/final.gds" \
        "$out/tile_fingerprint.txt" > "$out/fingerprint_write.log" 2>&1
    expect "tile with one cell moved by a site" "^FAIL  fingerprint of srt_tile: block [0-9]+: .* differs" \
        "$out/fingerprint.log" $fingerprint_py checks/fingerprint.py compare srt_tile "$out/tile_moved_cell.def" \
        "$build/srt_tile/final.gds" "$out/tile_fingerprint.txt"
fi

#------------------------------------------------------------------------------
# RTL simulations of the project
#------------------------------------------------------------------------------

# A design description whose file list takes one planted copy
planted_design() {
    python3 - "$1" "$2" "$3" <<'PY'
import json, sys
original, planted, target = sys.argv[1:]
design = json.load(open("design.json"))
files = design["files"]
if original not in files:
    sys.exit("%s is not in design.json" % original)
design["files"] = [planted if f == original else f for f in files]
json.dump(design, open(target, "w"), indent=2)
PY
}

case=four-state
sed 's/stat_busy <= 1'"'"'b0;/stat_busy <= 1'"'"'bx;/' rtl/mersin_srt.v > "$out/mersin_srt_planted.v"
if cmp -s rtl/mersin_srt.v "$out/mersin_srt_planted.v"; then
    echo "MISSED  $case: the reset of stat_busy could not be planted"
    missed=$((missed + 1))
else
    planted_design rtl/mersin_srt.v "$out/mersin_srt_planted.v" "$out/four_state_design.json"
    expect "stat_busy reset to an unknown value" "FOUR STATE FAIL.*control output unknown" "$out/four_state.log" \
        env DESIGN="$out/four_state_design.json" SIM_RUN="${SIM_RUN:-tools/sim.sh}" checks/four_state.sh "$out/four_state"
fi

case=power-off
sed 's/wire pass = ~iso_en;/wire pass = 1'"'"'b1;/' rtl/srt_iso_clamp.v > "$out/srt_iso_clamp_planted.v"
if cmp -s rtl/srt_iso_clamp.v "$out/srt_iso_clamp_planted.v"; then
    echo "MISSED  $case: the clamp could not be planted"
    missed=$((missed + 1))
else
    planted_design rtl/srt_iso_clamp.v "$out/srt_iso_clamp_planted.v" "$out/power_off_design.json"
    expect "clamps that never close" "POWER OFF FAIL" "$out/power_off.log" \
        env DESIGN="$out/power_off_design.json" SIM_RUN="${SIM_RUN:-tools/sim.sh}" checks/power_off.sh "$out/power_off"
fi

echo "selftest: $caught faults caught, $missed missed"
[ $missed -eq 0 ]
