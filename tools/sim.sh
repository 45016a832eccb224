#!/bin/bash
#------------------------------------------------------------------------------
# sim.sh  Simulator call of the project's own simulations
#------------------------------------------------------------------------------

set -u

seed=1
start=()
while getopts "s:r:zg" option; do
    case $option in
        # seed of $urandom
        s) seed=$OPTARG ;;
        # random two-state start of every instance of a module, -r SEED:MODULE
        r) start+=(--two-state=random:${OPTARG%%:*} --two-state-module ${OPTARG#*:}) ;;
        # every flop starts at 0 instead of unknown
        z) start+=(--x-initial 0) ;;
        # netlist with kit cells, delay paths and timing checks off
        g) start+=(-nospecify) ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))

if [ $# -lt 3 ]; then
    echo "usage: sim.sh [-s SEED] [-r SEED:MODULE] [-z] [-g] TOP FILELIST LOG [PLUSARG...]" >&2
    exit 2
fi
top=$1
list=$2
log=$3
shift 3

command -v poppy > /dev/null || { echo "sim.sh: simulator not found" | tee "$log"; exit 1; }

poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads 1 --build-threads 1 --seed "$seed" "${start[@]}" "$@" > "$log" 2>&1
