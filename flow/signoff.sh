#!/usr/bin/env bash
# Rebuild every level from this checkout to GDS, then run sign-off and the
# project's own checks. Takes hours; every step runs, and the exit status
# says whether any failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-all

failed=""

run() {
    local name="$1"
    shift
    echo "== $name"
    if ! "$@" >"build/signoff-all/$name.log" 2>&1; then
        failed="$failed $name"
        echo "   FAIL, see build/signoff-all/$name.log"
    fi
    tail -1 "build/signoff-all/$name.log"
}

# lane: routed database and its views for the top; the lane's ECO stage
# (make lane-eco) is kept for a build that misses timing
run lane-build    make lane-final
run lane-signoff  signoff run signoff/pme_lane.toml --out build/lane/signoff

# top: placed, its tree built and routed on the lane's clock-tree views (an
# abstract byte-equal to the routed lane's, timing models of its clock-tree
# database), as the top of record was (runs/top-route-5.rst); the finish
# step and everything after it read the lane's final views and GDS
run lane-views-cts flow/lane/write_views.sh --cts
run top-build     make top-route TOP_LANE_VIEWS=build/lane/views-cts LANE_VIEWS=build/lane/views-cts
run top-finish    make top-final
# closure stage: slew and hold on the routed top, on sign-off's parasitics of it
run top-base-rc   make top-closure-signoff
run top-closure   make top-closure
run top-signoff   signoff run signoff/pme_top.toml --out build/top/signoff

# change order: patched RTL and its netlist, the stage on the routed top, sign-off
run eco-synth     make eco-synth
run eco-build     make top-eco
run eco-signoff   signoff run signoff/pme_top_eco.toml --out build/top/signoff-eco

# the project's own checks, on the base and on the change order
run checks        make -k checks
run eco-checks    make -k eco-checks

if [ -n "$failed" ]; then
    echo "signoff: failed:$failed"
    exit 1
fi
echo "signoff: every step passed"
