#!/usr/bin/env bash
#------------------------------------------------------------------------------
# run_pair.sh  Two runs, side by side when memory allows
#------------------------------------------------------------------------------
set -u

if [ $# -ne 3 ]; then
    echo "usage: run_pair.sh MARGIN_MIB FIRST_COMMAND SECOND_COMMAND" >&2
    exit 2
fi
margin_mib=$1
first=$2
second=$3

case $margin_mib in
    '' | *[!0-9]*) echo "pair: '$margin_mib' is not a whole number" >&2; exit 2 ;;
esac
if [ -z "$first" ] || [ -z "$second" ]; then
    echo "pair: empty command" >&2
    exit 2
fi

# Each run has a session of its own, through which an interrupt or stop of
# this script ends every process of the run. A background job of a script
# would ignore the interrupt.
run_pids=()
start_run() {
    echo "pair: $1 run: $2"
    setsid --wait bash -c "$2" &
    run_pids+=($!)
}
stop_runs() {
    kill "$monitor_pid" 2>/dev/null
    for pid in "${run_pids[@]}"; do
        kill -TERM -- -"$pid" 2>/dev/null
    done
    wait
    echo "pair: stopped"
    exit 130
}
trap stop_runs INT TERM

# Side by side or in turn, decided before the first run starts, since each
# run grows to its peak within minutes
available_kib=$(awk '$1 == "MemAvailable:" { print $2 }' /proc/meminfo 2>/dev/null)
if [ -z "$available_kib" ]; then
    echo "pair: no MemAvailable in /proc/meminfo, second run after the first"
    beside=no
elif [ $((available_kib / 1024)) -ge "$margin_mib" ]; then
    echo "pair: MemAvailable $((available_kib / 1024)) MiB, margin $margin_mib MiB, runs side by side"
    beside=yes
else
    echo "pair: MemAvailable $((available_kib / 1024)) MiB, below the margin of $margin_mib MiB," \
        "second run after the first"
    beside=no
fi

# Lowest MemAvailable while the runs go, sampled every 20 s
lowest_file=$(mktemp)
(
    lowest=$((available_kib / 1024))
    while true; do
        now=$(awk '$1 == "MemAvailable:" { print int($2 / 1024) }' /proc/meminfo)
        [ "$now" -lt "$lowest" ] && lowest=$now
        echo "$lowest" > "$lowest_file"
        sleep 20
    done
) &
monitor_pid=$!

start_run first "$first"
first_pid=$!

if [ $beside = yes ]; then
    start_run second "$second"
    second_pid=$!
    wait "$first_pid"
    first_status=$?
else
    wait "$first_pid"
    first_status=$?
    start_run second "$second"
    second_pid=$!
fi
wait "$second_pid"
second_status=$?

kill "$monitor_pid" 2>/dev/null
wait "$monitor_pid" 2>/dev/null
echo "pair: lowest MemAvailable $(cat "$lowest_file") MiB"
rm -f "$lowest_file"
echo "pair: first run exited $first_status, second run exited $second_status"
if [ $first_status -ne 0 ] || [ $second_status -ne 0 ]; then
    echo "pair: FAIL"
    exit 1
fi
echo "pair: PASS"
