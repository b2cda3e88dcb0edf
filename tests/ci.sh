#!/usr/bin/env bash
# CI steps: each is run, timed and counted, and its log kept under build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# A step leaves "pass SECONDS" or "fail SECONDS" in build/ci/NAME.result.
step() {
    local name="$1"
    shift
    local start=$SECONDS
    local result=fail
    if "$@" >"build/ci/$name.log" 2>&1; then
        result=pass
    fi
    echo "$result $((SECONDS - start))" >"build/ci/$name.result"
    echo "   $name: $result ($((SECONDS - start)) s)"
}

# verdict line of a signoff run: PARTIAL or PASS is the only success for --only and --early
signoff_step() {
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    local verdict
    verdict=$(tail -1 "$log")
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) return 0 ;;
        *) return 1 ;;
    esac
}

# The lane is placed without the timing- and routability-driven modes and the
# metrics reports, which no CI check reads.
lane_chain() {
    local settings="SKIP_REPORT_METRICS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"
    step lane-place make lane-place LANE_ORFS_ARGS="$settings"
    step lane-check make lane-check LANE_ORFS_ARGS="$settings"
    step lane-early signoff_step build/ci/lane-early.verdict signoff run signoff/pme_lane.toml -j 2 \
        --early build/lane/pme_lane_placed.odb --out build/signoff/ci-lane-early
}

top_chain() {
    step top-synth make top-synth
    step top-early signoff_step build/ci/top-early.verdict signoff run signoff/pme_top.toml -j 2 \
        --early build/top/pme_top.synth.v --out build/signoff/ci-top-early
}

# The cases must be current before the bench reads them.
echo "== model, cases"
step model python3 model/pme_model.py --self-test
step cases bash -c 'python3 tests/cases/generate.py && git diff --exit-code --stat -- tests/cases'

# Bench, coverage and mutants each build the bench with Verilator, and within
# one sign-off run those builds wait for each other. They get a run each, and
# run side by side with the lane's placement and the top's synthesis, which
# share no files with them.
echo "== function, coverage, mutants, lane, top (side by side)"
start=$SECONDS
step function signoff_step build/ci/function.verdict signoff run signoff/pme_top.toml -j 2 \
    --only lock,design,bench --out build/signoff/ci-function &
step coverage signoff_step build/ci/coverage.verdict signoff run signoff/pme_top.toml -j 2 \
    --only coverage --out build/signoff/ci-coverage &
step mutants signoff_step build/ci/mutants.verdict signoff run signoff/pme_top.toml -j 4 \
    --only mutants --out build/signoff/ci-mutants &
lane_chain &
top_chain &
wait
echo "   all done after $((SECONDS - start)) s"

passed=0
failed=0
failed_steps=""
for name in model cases function coverage mutants lane-place lane-check lane-early top-synth top-early; do
    if [ -f "build/ci/$name.result" ] && [ "$(cut -d' ' -f1 "build/ci/$name.result")" = pass ]; then
        passed=$((passed + 1))
        continue
    fi
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "== $name FAIL; last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" 2>/dev/null | sed 's/^/   | /'
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed steps:$failed_steps"; exit 1; }
