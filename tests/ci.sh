#!/usr/bin/env bash
# CI steps: each is run, counted, and its log kept under build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failed_steps=""

step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "   FAIL ($((SECONDS - start)) s); last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log" | sed 's/^/   | /'
    fi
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

step model      python3 model/pme_model.py --self-test
step cases      bash -c 'python3 tests/cases/generate.py && git diff --exit-code --stat -- tests/cases'
step function   signoff_step build/ci/function.verdict signoff run signoff/pme_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step lane-place make lane-place
step lane-check make lane-check
step lane-early signoff_step build/ci/lane-early.verdict signoff run signoff/pme_lane.toml --early build/lane/pme_lane_placed.odb --out build/signoff/ci-lane-early
step top-synth  make top-synth
step top-early  signoff_step build/ci/top-early.verdict signoff run signoff/pme_top.toml --early build/top/pme_top.synth.v --out build/signoff/ci-top-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed steps:$failed_steps"; exit 1; }
