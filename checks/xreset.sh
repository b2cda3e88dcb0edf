#!/usr/bin/env bash
# Four-state reset simulation of pme_top or pme_lane in Icarus Verilog
#
# Usage: checks/xreset.sh [--lane] [NETLIST [LANE_NETLIST]]
# Without a netlist the RTL is simulated. A top netlist takes the lane as
# LANE_NETLIST, or else as RTL. Netlist cells come from the kit's Liberty.
# RTL_DIR replaces rtl/ (for a modified copy).
set -euo pipefail
cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}

lane=0
if [[ ${1:-} == --lane ]]; then
    lane=1
    shift
fi
netlist=${1:-}
lane_netlist=${2:-}

command -v iverilog >/dev/null && command -v vvp >/dev/null \
    || { echo "XRESET FAIL: iverilog or vvp not found"; exit 1; }

# Sources
sources=(checks/xreset_tb.v macros/*.v)
if [[ -z $netlist ]]; then
    label=$rtl
    tag=$(basename "$rtl")
    sources+=("$rtl"/*.v)
else
    label=netlist
    tag=netlist
    for file in "$netlist" $lane_netlist; do
        [[ -s $file ]] || { echo "XRESET FAIL: netlist $file not found"; exit 1; }
    done
    cells=build/checks/cells/asap7_cells.v
    checks/cell_models.sh "$cells" || { echo "XRESET FAIL: no cell models"; exit 1; }
    sources+=("$cells" "$netlist")
    if (( !lane )); then
        if [[ -n $lane_netlist ]]; then
            sources+=("$lane_netlist")
        else
            label="netlist, lane as RTL"
            tag=netlist_lane_rtl
            # the lane's RTL, less the top's and any module the netlist already holds
            for file in "$rtl"/*.v; do
                module=$(basename "$file" .v)
                [[ $module == pme_top* ]] && continue
                grep -q "^module $module(" "$netlist" && continue
                sources+=("$file")
            done
        fi
    fi
fi

work=build/checks/xreset/$tag
mkdir -p "$work"

top=$([[ $lane == 1 ]] && echo pme_lane || echo pme_top)

image=$work/$top.vvp
iverilog -g2012 -Wno-timescale -s xreset_tb -P xreset_tb.LANE=$lane -o "$image" "${sources[@]}" \
    >"$work/$top.compile.log" 2>&1 \
    || { cat "$work/$top.compile.log"; echo "XRESET FAIL: $top ($label) does not compile"; exit 1; }

log=$work/$top.log
status=0
timeout 1200 vvp -n "$image" >"$log" 2>&1 || status=$?
grep -E '^(ERROR|[0-9.]+ ns: )' "$log" || true
if (( status != 0 )) || ! grep -qx 'XRESET PASS' "$log"; then
    echo "XRESET FAIL: $top ($label), exit $status, log $log"
    exit 1
fi
echo "XRESET PASS: $top ($label)"
