#!/usr/bin/env bash
# Flat timing or clock skew across the levels in sta, one session for each mode and corner
#
# Usage: checks/flat_sta.sh timing|skew [--top-out DIR] [--lane-out DIR]
#            [--top-netlist FILE] [--lane-netlist FILE] [--top-spef FILE] [--lane-spef FILE]
#            [--modes "func shift"] [--corners "slow fast"] [--sdc-dir DIR] [--sdc-name NAME]
#            [--work DIR] [--lane-alone] [--lane-limit PS] [--flat-limit PS]
# An out folder is a sign-off run's (layout/final.v, parasitics/CORNER.spef);
# CORNER in a SPEF path stands for each corner's process name there (SS for
# slow, TT for typical, FF for fast). The top's SDC is DIR/NAME.MODE.sdc (flow/top/pme_top by
# default; eco/pme_top_eco for the change order), with flow/top/pme_top.scan_off.sdc
# in func mode; logs go to --work (build/checks2/CHECK). skew times the func mode,
# the lane alone against the lane limit and, unless --lane-alone, the top's own
# registers, the lanes' registers in the top and all registers flat against
# the flat limit (the lanes' line gives their earliest and latest clock pins).
set -euo pipefail
cd "$(dirname "$0")/.."

check=${1:-}
[[ $check == timing || $check == skew ]] || { echo "FLAT FAIL: give timing or skew"; exit 1; }
shift
top_out=build/top/signoff
lane_out=build/lane/signoff
top_netlist=""
lane_netlist=""
top_spef=""
lane_spef=""
modes="func shift"
corners="slow fast"
sdc_dir=flow/top
sdc_name=pme_top
work=build/checks2/$check
lane_alone=0
lane_limit=50
flat_limit=100
while (( $# )); do
    case $1 in
        --lane-alone)   lane_alone=1; shift; continue ;;
        --top-out)      top_out=$2 ;;
        --lane-out)     lane_out=$2 ;;
        --top-netlist)  top_netlist=$2 ;;
        --lane-netlist) lane_netlist=$2 ;;
        --top-spef)     top_spef=$2 ;;
        --lane-spef)    lane_spef=$2 ;;
        --modes)        modes=$2 ;;
        --corners)      corners=$2 ;;
        --sdc-dir)      sdc_dir=$2 ;;
        --sdc-name)     sdc_name=$2 ;;
        --work)         work=$2 ;;
        --lane-limit)   lane_limit=$2 ;;
        --flat-limit)   flat_limit=$2 ;;
        *)              echo "FLAT FAIL: unknown argument $1"; exit 1 ;;
    esac
    (( $# >= 2 )) || { echo "FLAT FAIL: $1 needs a value"; exit 1; }
    shift 2
done
top_netlist=${top_netlist:-$top_out/layout/final.v}
lane_netlist=${lane_netlist:-$lane_out/layout/final.v}
top_spef=${top_spef:-$top_out/parasitics/CORNER.spef}
lane_spef=${lane_spef:-$lane_out/parasitics/CORNER.spef}
command -v sta >/dev/null || { echo "FLAT FAIL: sta not found"; exit 1; }
[[ -n ${FLOW_HOME:-} ]] || { echo "FLAT FAIL: FLOW_HOME is not set"; exit 1; }

# Sessions: name, script, mode, SDC, skew limit, and whether the top is read
sessions=()
if [[ $check == timing ]]; then
    # Functional mode holds scan_en at 0, as sign-off's func mode does
    for mode in $modes; do
        sdc=$sdc_dir/$sdc_name.$mode.sdc
        [[ $mode == func ]] && sdc=$sdc,flow/top/pme_top.scan_off.sdc
        sessions+=("$mode flat_timing $mode $sdc 0 1")
    done
else
    sessions+=("lane clock_skew func flow/lane/pme_lane.func.sdc,flow/lane/pme_lane.scan_off.sdc $lane_limit 0")
    (( lane_alone )) || sessions+=("flat clock_skew func $sdc_dir/$sdc_name.func.sdc,flow/top/pme_top.scan_off.sdc $flat_limit 1")
fi

mkdir -p "$work"
failures=0
for corner in $corners; do
    for session in "${sessions[@]}"; do
        read -r name script mode sdc limit with_top <<<"$session"
        case $corner in
            slow)    process=SS ;;
            typical) process=TT ;;
            fast)    process=FF ;;
            *)    echo "FLAT FAIL: unknown corner $corner"; exit 1 ;;
        esac
        log=$work/$name.$corner.log
        status=0
        if (( with_top )); then
            export FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=${top_spef//CORNER/$process}
        else
            export FLAT_TOP_NETLIST="" FLAT_TOP_SPEF=""
        fi
        FLAT_LANE_NETLIST=$lane_netlist FLAT_LANE_SPEF=${lane_spef//CORNER/$process} \
        FLAT_SDC=$sdc FLAT_MODE=$mode FLAT_CORNER=$corner SKEW_LIMIT=$limit FLAT_WORK=$work \
            timeout 3600 sta -no_splash -threads "${FLAT_THREADS:-3}" -exit checks/$script.tcl >"$log" 2>&1 || status=$?

        # Physical cells have no Liberty and link as empty boxes; any other
        # error or name that matches nothing fails the session.
        problems=$(grep -E '^Error|not found' "$log" | grep -vE 'module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found|^FLAT' | head -n 5 || true)
        grep -E 'WNS|across|insertion|^(parasitics|FLAT|SKEW)' "$log" || true
        if [[ -n $problems ]]; then
            echo "$problems"
            echo "FLAT FAIL: $name $corner: errors in $log"
            failures=$((failures + 1))
        elif (( status != 0 )) || ! grep -qE '^(FLAT|SKEW) PASS' "$log"; then
            grep -qE '^(FLAT|SKEW) FAIL' "$log" || { tail -n 5 "$log"; echo "FLAT FAIL: $name $corner: sta stopped (exit $status), see $log"; }
            failures=$((failures + 1))
        fi
    done
done

if (( failures )); then
    echo "FLAT FAIL: $failures of the $check sessions failed"
    exit 1
fi
echo "FLAT PASS: $check at $corners"
