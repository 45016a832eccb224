#!/bin/bash
#------------------------------------------------------------------------------
# eqcheck.sh  Equivalence of a level's netlist with its RTL
#------------------------------------------------------------------------------
set -euo pipefail

# Arguments
# The library list and the stage folder (or -) come from the synthesis run.
top=$1
netlist=$2
libs_file=$3
stages=$4
work=$5
threads=$6
shift 6
sources=("$@")

clocks=${EQUIV_CLOCKS:-clk}
budget=${EQUIV_BUDGET_S:-1800}
here=$(pwd)

# The checker refuses paths through links and inputs in its own folder, so
# the job runs in the real folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

mapfile -t libs < "$libs_file"
lib_words=()
lib_list=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
    lib_list+=("'$(realpath "$lib")'")
done

# Scan outputs are compared only while they are tied off. Once chains are
# stitched, they leave the reference and a copy of the netlist.
remove=()
if [ "${EQUIV_SCAN:-0}" = 1 ] || grep -q 'SDFH' "$netlist"; then
    remove=(--remove-port scan_out)
    python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
PY
else
    cp "$netlist" "$work/in/net.v"
fi

gatesyn ref --top "$top" "${lib_words[@]}" "${remove[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" \
    > "$work/ref.log" 2>&1

hints=""
if [ "$stages" != "-" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="'in/stages'"
fi

clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(IFS=,; echo "${lib_list[*]}")|" \
    -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$here/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
