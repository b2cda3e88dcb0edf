#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist
#
# Usage: checks/scan.sh [--top MODULE] [--limit N] [--expect "L0 L1 ..."] NETLIST [NETLIST ...]
# The first netlist holds the top (its first module unless --top is given),
# later ones the blocks that it instantiates. LIMIT bounds a chain's length and
# defaults to the number of scan flops. SIMULATOR=icarus selects Icarus, which
# is four-state but about four times slower than Verilator.
set -euo pipefail
cd "$(dirname "$0")/.."

top=""
limit=""
expect=""
while [[ ${1:-} == --* ]]; do
    case $1 in
        --top)    top=$2; shift 2 ;;
        --limit)  limit=$2; shift 2 ;;
        --expect) expect=$2; shift 2 ;;
        *)        echo "SCAN FAIL: unknown option $1"; exit 1 ;;
    esac
done
(( $# )) || { echo "SCAN FAIL: no netlist given"; exit 1; }
netlists=("$@")
for file in "${netlists[@]}"; do
    [[ -s $file ]] || { echo "SCAN FAIL: netlist $file not found"; exit 1; }
done
simulator=${SIMULATOR:-verilator}
for tool in yosys $([[ $simulator == verilator ]] && echo verilator || echo iverilog vvp); do
    command -v "$tool" >/dev/null || { echo "SCAN FAIL: $tool not found"; exit 1; }
done

if [[ -z $top ]]; then
    top=$(awk '$1 == "module" { sub(/^\\/, "", $2); sub(/\(.*/, "", $2); print $2; exit }' "${netlists[0]}")
fi
work=build/checks/scan/$top.$simulator
mkdir -p "$work"
cells=build/checks/cells/asap7_cells.v
checks/cell_models.sh "$cells" >/dev/null || { echo "SCAN FAIL: no cell models"; exit 1; }

# Scan flops in the whole hierarchy
yosys -q -p "read_verilog -lib $cells macros/*.v; read_verilog ${netlists[*]}; hierarchy -top $top; flatten;
             tee -o $work/scan_flops.txt select -count t:SDFH*" >"$work/yosys.log" 2>&1 \
    || { tail -n 20 "$work/yosys.log"; echo "SCAN FAIL: yosys does not read the netlist"; exit 1; }
flops=$(awk '/objects/ { print $(NF-1) }' "$work/scan_flops.txt")
[[ $flops =~ ^[0-9]+$ ]] && (( flops > 0 )) || { echo "SCAN FAIL: no SDFH scan flops in $top"; exit 1; }
limit=${limit:-$flops}

# Ports of the top: clocks get the shift clock, resets are held inactive
ports=$(awk -v top="$top" '
    $1 == "module" { name = $2; sub(/^\\/, "", name); sub(/\(.*/, "", name); inside = (name == top); next }
    inside && $1 == "endmodule" { exit }
    inside && ($1 == "input" || $1 == "output") {
        line = $0; gsub(/[;,]/, " ", line); n = split(line, word, " ")
        width = (word[2] ~ /^\[/) ? word[2] : "-"
        for (i = (width == "-" ? 2 : 3); i <= n; i++) print word[1], width, word[i]
    }' "${netlists[0]}")
chains=$(awk '$3 == "scan_in" { gsub(/[^0-9:]/, "", $2); split($2, range, ":"); print range[1] - range[2] + 1 }' <<<"$ports")
out_width=$(awk '$3 == "scan_out" { gsub(/[^0-9:]/, "", $2); split($2, range, ":"); print range[1] - range[2] + 1 }' <<<"$ports")
[[ -n $chains && $chains == "$out_width" ]] && grep -q ' scan_en$' <<<"$ports" \
    || { echo "SCAN FAIL: $top lacks scan_en or matching scan_in and scan_out buses"; exit 1; }

{
    connections=()
    while read -r direction width name; do
        [[ $width == - ]] && width=""
        case $name in
            clk|pclk)                      value=shift_clk ;;
            rst_n|presetn|scan_en|scan_mode) value="1'b1" ;;
            scan_in|scan_out)              value=$name ;;
            *)
                value=$name
                if [[ $direction == input ]]; then
                    echo "    wire $width $name = 0;"
                else
                    echo "    wire $width $name;"
                fi
                ;;
        esac
        connections+=("        .$name ($value)")
    done <<<"$ports"
    echo "    $top dut ("
    (IFS=$'\n'; echo "${connections[*]}" | sed '$!s/$/,/')
    echo "    );"
} >"$work/scan_dut.vh"

# Simulation
log=$work/scan.log
status=0
if [[ $simulator == verilator ]]; then
    timeout 1800 verilator --binary --timing -j "${SCAN_JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module scan_tb -GCHAINS="$chains" -GLIMIT="$limit" -I"$work" -Mdir "$work/obj" \
        checks/scan_tb.v "$cells" macros/*.v "${netlists[@]}" >"$work/build.log" 2>&1 \
        || { tail -n 20 "$work/build.log"; echo "SCAN FAIL: verilator does not build $top"; exit 1; }
    timeout 3600 "$work/obj/Vscan_tb" >"$log" 2>&1 || status=$?
else
    iverilog -g2012 -Wno-timescale -s scan_tb -P scan_tb.CHAINS="$chains" -P scan_tb.LIMIT="$limit" -I"$work" \
        -o "$work/scan.vvp" checks/scan_tb.v "$cells" macros/*.v "${netlists[@]}" >"$work/build.log" 2>&1 \
        || { tail -n 20 "$work/build.log"; echo "SCAN FAIL: iverilog does not compile $top"; exit 1; }
    timeout 3600 vvp -n "$work/scan.vvp" >"$log" 2>&1 || status=$?
fi
grep -E '^(ERROR|chain|SCAN)' "$log" || true

# Judgement: the bench's verdict, every flop on a chain, expected lengths
failed=0
(( status == 0 )) && grep -qx 'SCAN PASS' "$log" || { echo "simulation failed (exit $status, log $log)"; failed=1; }
lengths=$(awk '/^chain [0-9]+: length/ { printf "%s ", $4 }' "$log" | tr -d , | xargs)
total=0
for length in $lengths; do
    [[ $length =~ ^[0-9]+$ ]] && total=$((total + length))
done
echo "$chains chains, lengths $lengths, $total of $flops scan flops"
if (( total != flops )); then
    echo "chained flops differ from the scan flops in the netlist"
    failed=1
fi
if [[ -n $expect && $(echo $lengths) != "$(echo $expect)" ]]; then
    echo "lengths differ from the expected $expect"
    failed=1
fi
if (( failed )); then
    echo "SCAN FAIL"
    exit 1
fi
echo "SCAN PASS"
