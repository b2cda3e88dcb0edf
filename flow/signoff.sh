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

# lane: routed database, then the ECO, which writes the views for the top
run lane-build    make lane-final
# timing of the routed base database, for the ECO's parasitics; its misses are the ECO's input
echo "== lane-timing"
signoff run signoff/pme_lane.toml -D stage=base --only corners,parasitics,slack,electrical \
    --out build/lane/signoff-timing >build/signoff-all/lane-timing.log 2>&1
tail -1 build/signoff-all/lane-timing.log
run lane-eco      make lane-eco LANE_ECO_SIGNOFF=build/lane/signoff-timing
run lane-signoff  signoff run signoff/pme_lane.toml --out build/lane/signoff

# top: on the lane's final views
run top-build     make top-final
run top-signoff   signoff run signoff/pme_top.toml --out build/top/signoff

# the project's own checks
run checks        make -k checks

if [ -n "$failed" ]; then
    echo "signoff: failed:$failed"
    exit 1
fi
echo "signoff: every step passed"
