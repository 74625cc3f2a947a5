#!/bin/bash
# Gate-level simulation with poppy, four-state and without timing
# Usage: tools/sim_netlist.sh LOG TOP FILE... [+PLUSARG...]
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: sim_netlist.sh LOG TOP FILE... [+PLUSARG...]" >&2
    exit 2
fi
log=$1
top=$2
shift 2

for item in "$@"; do
    case $item in
        +*) ;;
        *)
            if [ ! -r "$item" ]; then
                echo "sim_netlist: cannot read $item" >&2
                exit 2
            fi
            ;;
    esac
done

# A run past its time limit exits 124
mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "${SIM_TIME_LIMIT:-900}" poppy sim -nospecify --timescale 1ns/1ps \
    --threads "${SIM_THREADS:-1}" --top "$top" "$@" > "$log" 2>&1
status=$?
echo "sim_netlist: $top exited $status after $(( $(date +%s) - start )) s, log $log"
exit $status
