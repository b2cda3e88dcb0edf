#!/usr/bin/env bash
# ASAP7 cell models for netlist simulation, built from the kit's Liberty
#
# Usage: checks/cell_models.sh OUTPUT.v
# Yosys turns each cell's Liberty function into plain Verilog. It leaves out
# the clock gates, whose behaviour is a state table, so those are written here.
set -euo pipefail

output=${1:?usage: cell_models.sh OUTPUT.v}
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
command -v yosys >/dev/null || { echo "cell models: yosys not found" >&2; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Typical corner, every threshold flavour
script=""
for flavour in RVT LVT SLVT SRAM; do
    for group in SIMPLE AO OA INVBUF SEQ; do
        matches=("$library"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
        [[ -e ${matches[0]} ]] || { echo "cell models: no $group $flavour Liberty in $library" >&2; exit 1; }
        plain=$work/${group}_${flavour}.lib
        case ${matches[0]} in
            *.gz) zcat "${matches[0]}" >"$plain" ;;
            *)    cp "${matches[0]}" "$plain" ;;
        esac
        script+="read_liberty -ignore_miss_func $plain; "
    done
done
yosys -q -p "${script} write_verilog -noattr $work/cells.v" >"$work/yosys.log" 2>&1 \
    || { cat "$work/yosys.log" >&2; echo "cell models: yosys failed" >&2; exit 1; }

# Clock gates: enable latched while CLK is low, SE forces the clock on
for name in $(grep -ho 'cell *( *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$work"/SEQ_*.lib | sed 's/.*( *//' | sort -u); do
    cat >>"$work/cells.v" <<MODEL
module $name (input ENA, input SE, input CLK, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
done

grep -q '^module SDFHx1_ASAP7_75t_R' "$work/cells.v" || { echo "cell models: SDFHx1 missing from the output" >&2; exit 1; }
mkdir -p "$(dirname "$output")"
mv "$work/cells.v" "$output"
echo "cell models: $(grep -c '^module' "$output") cells in $output"
