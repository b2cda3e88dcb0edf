#!/usr/bin/env bash
# Rebuild every level from this checkout to GDS, then run sign-off on
# pme_lane, pme_top and pme_top_eco, the project's own checks and the
# hand-off views. Every step runs, and the exit status says whether any
# failed.
#
# Steps run side by side where their inputs allow, each on CPUs and thread
# counts of its own (pinned, so that a run repeats), on 15 CPUs:
#
#   lane to its clock tree, clock-tree views                       CPUs 0-7
#   lane route, finish, views, its ECO stage | top placed, tree,   0-7 | 8-14
#     routed on the lane's clock-tree views (runs/top-route-6.rst)
#   lane sign-off | top finish, closure stage, parasitics          0-6 | 7-14
#   top sign-off, project checks on the base | change order:       0-6 | 8-14
#     netlist, stage, [frozen] exceptions, sign-off, its project checks
#     (the change order starts as soon as the closed top's parasitics
#     are written; the top's sign-off waits for the lane's)
#   hand-off views of both revisions                               12-13
#
# The release run signoff-all-5 took 3 h 46 min (runs/signoff-all-5.rst);
# the lane's ECO stage, the top's grid straps and the tops' ir with the
# lanes' power have lengthened the run since. A step that passes
# leaves build/signoff-all/NAME.done with a hash of the build's
# inputs: the committed tree without runs/, doc/ and README.md. Run again on
# a checkout with the same inputs and no local changes, the command keeps
# those steps and redoes the rest, a step cut off by a stop from its start,
# so that records can be committed between the two. Otherwise every step
# runs. Remove build/signoff-all to start over.
set -uo pipefail
cd "$(dirname "$0")/.."
state=build/signoff-all
mkdir -p $state

commit=$(git rev-parse HEAD 2>/dev/null || true)
stamp=""
if [ -n "$commit" ] && [ -z "$(git status --porcelain --untracked-files=no -- . ':!runs' ':!doc' ':!README.md' 2>/dev/null)" ]; then
    stamp=$(git ls-tree HEAD | grep -v -E $'\t(runs|doc|README\\.md)$' | git hash-object --stdin)
fi
if [ -z "$stamp" ] || [ "$(cat $state/commit 2>/dev/null)" != "$stamp" ]; then
    rm -f $state/*.done
fi
# what a passing step writes: the inputs' hash, or with local changes a
# token of this invocation alone
token=${stamp:-local-$$-$(date +%s)}
echo "${stamp:-local changes}" > $state/commit
rm -f $state/*.fail
echo "signoff: commit ${commit:-none}, inputs ${stamp:-with local changes}, started $(date -u +%FT%TZ)" |
    tee -a $state/steps.txt

# run NAME COMMAND...: a step, its log in build/signoff-all/NAME.log
run() {
    local name="$1"
    shift
    if [ -n "$stamp" ] && [ "$(cat $state/$name.done 2>/dev/null)" = "$stamp" ]; then
        echo "== $name: passed earlier with these inputs, kept"
        return 0
    fi
    echo "== $name: $*"
    local start
    start=$(date -u +%FT%TZ)
    if "$@" >"$state/$name.log" 2>&1; then
        echo "$token" > $state/$name.done
        echo "$name $start $(date -u +%FT%TZ) pass" >> $state/steps.txt
        echo "   $name passed"
    else
        touch $state/$name.fail
        echo "$name $start $(date -u +%FT%TZ) FAIL" >> $state/steps.txt
        echo "   $name FAIL, see $state/$name.log"
    fi
    tail -1 "$state/$name.log"
}

# await NAME: until the step has passed or failed in this invocation
await() {
    until [ -e $state/$1.fail ] || [ "$(cat $state/$1.done 2>/dev/null)" = "$token" ]; do
        sleep 30
    done
}

lane_views_cts="TOP_LANE_VIEWS=build/lane/views-cts LANE_VIEWS=build/lane/views-cts"

# lane to its clock tree, and the clock-tree views that the top is built on
# (their abstract is byte-equal to the routed lane's, runs/lane-route-4.rst)
run lane-cts       make lane-cts LANE_CPUS=0-7 LANE_THREADS=8
run lane-views-cts env LANE_VIEW_CPUS=0-7 LANE_VIEW_THREADS=8 flow/lane/write_views.sh --cts

# lane: routed, finished, its views; sign-off's extraction of it, the ECO
# stage on that (slew, last setup and hold), the views again; then its
# sign-off run
(
    run lane-build   make lane-final LANE_CPUS=0-7 LANE_THREADS=8
    run lane-pre-rc  taskset -c 0-6 make lane-pre-rc
    run lane-eco     make lane-eco LANE_CPUS=0-7 LANE_THREADS=8
    run lane-signoff taskset -c 0-6 signoff run signoff/pme_lane.toml -j 7 --record --out build/lane/signoff
) &

# top: placed on four threads, its tree built and routed on seven, on the
# lane's clock-tree views, as the top of record was (runs/top-route-6.rst);
# fill and the final report on the same views, the GDS with the routed lane's
(
    run top-place    make top-place TOP_CORES=4 TOP_CPUS=8-11 $lane_views_cts
    run top-cts      make top-cts   TOP_CORES=7 TOP_CPUS=8-14 $lane_views_cts
    run top-route    make top-route TOP_CORES=7 TOP_CPUS=8-14 $lane_views_cts
    await lane-eco
    run top-finish   make top-finish TOP_CORES=7 TOP_CPUS=8-14
    # closure stage: slew and hold on the routed top, on sign-off's parasitics of it
    run top-base-rc  taskset -c 7-14 make top-closure-signoff
    run top-closure  make top-closure TOP_CLOSE_CPUS=7-14 TOP_CLOSE_CORES=8
    run top-closed-rc taskset -c 7-14 signoff run signoff/pme_top.toml -j 8 --only parasitics \
                     --out build/top/signoff-closed-rc
    # the top's sign-off once the lane's has passed (levels reads the lane's
    # report), then the project's checks on the base on the same CPUs; the
    # change order is built meanwhile, since it needs only the closed top
    (
        await lane-signoff
        run top-signoff  taskset -c 0-6 signoff run signoff/pme_top.toml -j 7 --record --out build/top/signoff
        run checks       make -k -j 3 checks CHECKS_CPUS=0-6
    ) &
    # change order: patched RTL and its netlist, the stage on the closed top
    # with sign-off's parasitics of it, sign-off, then its checks
    run eco-synth    taskset -c 8-12 make eco-synth TOP_CPUS=8-12
    run eco-build    make top-eco TOP_ECO_CPUS=8-12 TOP_CORES=5 TOP_ECO_SIGNOFF=build/top/signoff-closed-rc
    # the [frozen] exceptions from this base and this ECO, written into the
    # change order's configuration (a changed list is then committed)
    run eco-frozen   bash -c 'taskset -c 8 make eco-frozen &&
                     python3 eco/frozen_splice.py build/eco/frozen_except.txt signoff/pme_top_eco.toml'
    run eco-signoff  taskset -c 8-14 signoff run signoff/pme_top_eco.toml -j 7 --record --out build/top/signoff-eco
    await checks
    run eco-checks   make -k -j 2 eco-checks CHECKS_CPUS=8-14
    wait
) &
wait

# the hand-off views of both revisions and the lane
run handoff     make handoff HANDOFF_CPUS=12-13 HANDOFF_THREADS=2 HANDOFF_ECO_SIGNOFF=build/top/signoff-eco

failed=$(cd $state && ls *.fail 2>/dev/null | sed 's/\.fail$//' | tr '\n' ' ')
echo "signoff: ended $(date -u +%FT%TZ)" | tee -a $state/steps.txt
if [ -n "$failed" ]; then
    echo "signoff: failed: $failed"
    exit 1
fi
echo "signoff: every step passed"
