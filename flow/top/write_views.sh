#!/bin/sh
# Top hand-off views of a routed revision
# Usage: write_views.sh RESULTS VIEWS FUNC_SDC SHIFT_SDC [SIGNOFF]
#        RESULTS holds the revision's 6_final.*; SIGNOFF is a sign-off run
#        of that database, whose SPEF is then used in place of an extraction
set -e

results=$1
views=$2
func_sdc=$3
shift_sdc=$4
signoff=$5
odb=$results/6_final.odb
scan_off_sdc=flow/top/pme_top.scan_off.sdc
lane_views=${LANE_VIEWS:-build/lane/views}

for input in $odb $results/6_final.gds $results/6_final.v $func_sdc $shift_sdc $scan_off_sdc \
             $lane_views/pme_lane_slow.lib $lane_views/pme_lane_typ.lib $lane_views/pme_lane_fast.lib; do
    test -s $input || { echo "write_views: $input missing" >&2; exit 1; }
done

mkdir -p $views
rm -f $views/READY $views/pme_top*

# Sign-off's SPEF only where sign-off read this very database
if [ -n "$signoff" ]; then
    spef=$signoff/parasitics/SS.spef
    test -s $spef || { echo "write_views: $spef missing" >&2; exit 1; }
    cmp -s $signoff/layout/final.odb $odb || { echo "write_views: $signoff/layout/final.odb is not $odb" >&2; exit 1; }
else
    spef=$views/pme_top.spef
fi

# One session a corner: with several corners loaded, the fast model gets
# the slow corner's delays. The shift session only writes its SDC.
orfs="make --no-print-directory -s -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=build/top LANE_VIEWS=$lane_views"
for session in slow,func typ,func fast,func slow,shift; do
    corner=${session%,*}
    mode=${session#*,}
    case $corner in
        slow) libs=$($orfs print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
        typ)  libs=$($orfs print-TYP_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
        fast) libs=$($orfs print-FAST_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
    esac
    sdc="$func_sdc $scan_off_sdc"
    [ $mode = shift ] && sdc=$shift_sdc
    TOP_VIEW_CORNER=$corner TOP_VIEW_MODE=$mode TOP_VIEWS=$views TOP_VIEW_LIBS="$libs" TOP_VIEW_ODB=$odb \
    TOP_VIEW_SPEF=$spef TOP_VIEW_SDC="$sdc" PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        taskset -c ${TOP_VIEW_CPUS:-12-13} openroad -exit -no_splash -threads ${TOP_VIEW_THREADS:-2} flow/top/write_views.tcl \
        > $views/write_views_${corner}_$mode.log 2>&1 || { tail -20 $views/write_views_${corner}_$mode.log >&2; exit 1; }
done

cp $odb $views/pme_top.odb
cp $results/6_final.gds $views/pme_top.gds
cp $results/6_final.v $views/pme_top.v
test -s $views/pme_top.spef || cp $spef $views/pme_top.spef

for view in pme_top.odb pme_top.gds pme_top.lef pme_top_slow.lib pme_top_typ.lib pme_top_fast.lib pme_top.v \
            pme_top.spef pme_top.pins pme_top.func.sdc pme_top.shift.sdc; do
    test -s $views/$view || { echo "write_views: $views/$view missing" >&2; exit 1; }
done
touch $views/READY
echo "write_views: $views ready"
