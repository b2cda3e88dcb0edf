#!/usr/bin/env bash
# How much better a timing model reads than sta on the block itself, per corner
#
# Usage: checks/model_gap.sh [--lane-out DIR] [--corners "slow fast"] [--work DIR] [--limit PS]
#            [--top-out DIR --model-dir DIR [--sdc-dir DIR --sdc-name NAME]]
# An out folder is a sign-off run's (layout/final.v, parasitics/CORNER.spef).
# Without --top-out: the lane's model, written here as the lane's views are
# written, against the lane alone. With it: the top's hand-off model
# (DIR/pme_top_CORNER.lib) against the top timed flat with every lane as its
# netlist, in the functional mode of DIR/NAME.func.sdc (flow/top/pme_top by
# default) with flow/top/pme_top.scan_off.sdc.
# A measurement for the records, outside make checks: without --limit it
# fails only when it cannot run.
set -euo pipefail
cd "$(dirname "$0")/.."
lane_out=build/lane/signoff
top_out=""
model_dir=""
sdc_dir=flow/top
sdc_name=pme_top
corners="slow fast"
work=""
limit=()
while (( $# )); do
    (( $# >= 2 )) || { echo "MODEL GAP FAIL: $1 needs a value"; exit 1; }
    case $1 in
        --lane-out)  lane_out=$2 ;;
        --top-out)   top_out=$2 ;;
        --model-dir) model_dir=$2 ;;
        --sdc-dir)   sdc_dir=$2 ;;
        --sdc-name)  sdc_name=$2 ;;
        --corners)   corners=$2 ;;
        --work)      work=$2 ;;
        --limit)     limit=(--limit "$2") ;;
        *)           echo "MODEL GAP FAIL: unknown argument $1"; exit 1 ;;
    esac
    shift 2
done
if [[ -n $top_out && -z $model_dir ]] || [[ -z $top_out && -n $model_dir ]]; then
    echo "MODEL GAP FAIL: --top-out and --model-dir go together"
    exit 1
fi
work=${work:-build/checks2/model_gap${top_out:+_top}}
command -v sta >/dev/null || { echo "MODEL GAP FAIL: sta not found"; exit 1; }
[[ -n ${FLOW_HOME:-} ]] || { echo "MODEL GAP FAIL: FLOW_HOME is not set"; exit 1; }
mkdir -p "$work"
failures=0
for corner in $corners; do
    case $corner in
        slow) process=SS; lib=slow ;; typical) process=TT; lib=typ ;; fast) process=FF; lib=fast ;;
        *) echo "MODEL GAP FAIL: unknown corner $corner"; exit 1 ;;
    esac
    log=$work/$corner.log
    rm -f "$work/model_$corner.lib" "$work/sta_$corner.txt"
    status=0
    if [[ -n $top_out ]]; then
        export FLAT_TOP_NETLIST=$top_out/layout/final.v FLAT_TOP_SPEF=$top_out/parasitics/$process.spef \
               FLAT_SDC=$sdc_dir/$sdc_name.func.sdc,flow/top/pme_top.scan_off.sdc \
               MODEL_GAP_LIB=$model_dir/pme_top_$lib.lib
    else
        export FLAT_TOP_NETLIST="" FLAT_TOP_SPEF="" FLAT_SDC=flow/lane/pme_lane.func.sdc MODEL_GAP_LIB=""
    fi
    FLAT_LANE_NETLIST=$lane_out/layout/final.v FLAT_LANE_SPEF=$lane_out/parasitics/$process.spef \
    FLAT_MODE=func FLAT_CORNER=$corner FLAT_WORK=$work \
        timeout 3600 sta -no_splash -threads "${FLAT_THREADS:-1}" -exit checks/model_gap.tcl >"$log" 2>&1 || status=$?
    problems=$(grep -E '^Error|not found|^FLAT FAIL' "$log" | grep -vE 'module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found' | head -n 5 || true)
    if [[ -n $problems ]] || (( status != 0 )) || ! grep -q '^MODEL GAP sta done' "$log"; then
        echo "$problems"
        tail -n 3 "$log"
        echo "MODEL GAP FAIL: $corner: sta stopped (exit $status), see $log"
        failures=$((failures + 1))
        continue
    fi
    # the SDC's output load: 2 fF at the top, 4 fF at the lane
    python3 checks/model_gap.py "$work/model_$corner.lib" "$work/sta_$corner.txt" "$corner" \
        --load "$([[ -n $top_out ]] && echo 2 || echo 4)" "${limit[@]}" ||
        failures=$((failures + 1))
done
(( failures == 0 )) || { echo "MODEL GAP FAIL: $failures corner(s)"; exit 1; }
echo "MODEL GAP PASS: measured at $corners"
