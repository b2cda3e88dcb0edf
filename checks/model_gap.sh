#!/usr/bin/env bash
# How much better the lane's timing model reads than sta on the lane itself, per corner
#
# Usage: checks/model_gap.sh [--lane-out DIR] [--corners "slow fast"] [--work DIR] [--limit PS]
# The lane out folder is a sign-off run's (layout/final.v, parasitics/CORNER.spef).
# A measurement for the records, outside make checks: without --limit it
# fails only when it cannot run.
set -euo pipefail
cd "$(dirname "$0")/.."
lane_out=build/lane/signoff
corners="slow fast"
work=build/checks2/model_gap
limit=()
while (( $# )); do
    (( $# >= 2 )) || { echo "MODEL GAP FAIL: $1 needs a value"; exit 1; }
    case $1 in
        --lane-out) lane_out=$2 ;;
        --corners)  corners=$2 ;;
        --work)     work=$2 ;;
        --limit)    limit=(--limit "$2") ;;
        *)          echo "MODEL GAP FAIL: unknown argument $1"; exit 1 ;;
    esac
    shift 2
done
command -v sta >/dev/null || { echo "MODEL GAP FAIL: sta not found"; exit 1; }
[[ -n ${FLOW_HOME:-} ]] || { echo "MODEL GAP FAIL: FLOW_HOME is not set"; exit 1; }
mkdir -p "$work"
failures=0
for corner in $corners; do
    case $corner in
        slow) process=SS ;; typical) process=TT ;; fast) process=FF ;;
        *) echo "MODEL GAP FAIL: unknown corner $corner"; exit 1 ;;
    esac
    log=$work/$corner.log
    rm -f "$work/model_$corner.lib" "$work/sta_$corner.txt"
    status=0
    FLAT_TOP_NETLIST="" FLAT_TOP_SPEF="" FLAT_LANE_NETLIST=$lane_out/layout/final.v \
    FLAT_LANE_SPEF=$lane_out/parasitics/$process.spef FLAT_SDC=flow/lane/pme_lane.func.sdc \
    FLAT_MODE=func FLAT_CORNER=$corner FLAT_WORK=$work \
        timeout 1800 sta -no_splash -threads 1 -exit checks/model_gap.tcl >"$log" 2>&1 || status=$?
    problems=$(grep -E '^Error|not found|^FLAT FAIL' "$log" | grep -vE 'module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found' | head -n 5 || true)
    if [[ -n $problems ]] || (( status != 0 )) || ! grep -q '^MODEL GAP sta done' "$log"; then
        echo "$problems"
        tail -n 3 "$log"
        echo "MODEL GAP FAIL: $corner: sta stopped (exit $status), see $log"
        failures=$((failures + 1))
        continue
    fi
    python3 checks/model_gap.py "$work/model_$corner.lib" "$work/sta_$corner.txt" "$corner" "${limit[@]}" ||
        failures=$((failures + 1))
done
(( failures == 0 )) || { echo "MODEL GAP FAIL: $failures corner(s)"; exit 1; }
echo "MODEL GAP PASS: measured at $corners"
