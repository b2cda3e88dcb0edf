#!/bin/sh
# Lane views for the top: abstract LEF, a timing model a corner, netlist, SPEF, SDC, pin order, GDS
# Usage: write_views.sh [RESULTS], the stage's results folder (default: the base flow's)
#        write_views.sh --cts | --grt, an abstract and timing models of the
#        clock-tree or global-route database in build/lane/views-cts or
#        views-grt, so that the top can be placed and its tree built early
set -e

work=build/lane
views=${LANE_VIEWS_DIR:-$work/views}
stage=final
case "$1" in
    --cts) stage=cts; shift; views=$work/views-cts ;;
    --grt) stage=grt; shift; views=$work/views-grt ;;
esac
results=${1:-$work/results/asap7/pme_lane/base}
if [ $stage = cts ]; then
    odb=$results/4_cts.odb
elif [ $stage = grt ]; then
    odb=$results/5_1_grt.odb
else
    odb=${LANE_VIEW_ODB:-$results/6_final.odb}
fi
orfs="make --no-print-directory -s -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$work"
extra_libs=$($orfs print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: *//')

test -s $odb || { echo "write_views: $odb missing"; exit 1; }
mkdir -p $views
rm -f $views/READY $views/pme_lane.spef

# One session a corner: with several corners loaded, every model would get
# the slow corner's clock-to-output.
for corner in slow typ fast; do
    case $corner in
        slow) libs=$($orfs print-WC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
        typ)  libs=$($orfs print-TC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
        fast) libs=$($orfs print-BC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
    esac
    LANE_VIEW_CORNER=$corner LANE_VIEWS=$views LANE_VIEW_LIBS="$libs $extra_libs" \
    LANE_VIEW_ODB=$odb LANE_SDC=flow/lane/pme_lane.func.sdc LANE_TIMING_VIEW=1 LANE_VIEW_STAGE=$stage \
    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        taskset -c ${LANE_VIEW_CPUS:-0-7} openroad -exit -no_splash -threads ${LANE_VIEW_THREADS:-8} flow/lane/write_views.tcl \
        > $views/write_views_$corner.log 2>&1 || { tail -20 $views/write_views_$corner.log; exit 1; }
done

cp $results/pme_lane.pins $views/pme_lane.pins
if [ $stage != final ]; then
    for view in pme_lane.lef pme_lane_slow.lib pme_lane_typ.lib pme_lane_fast.lib; do
        test -s $views/$view || { echo "write_views: $views/$view missing"; exit 1; }
    done
    touch $views/READY
    echo "write_views: $stage views in $views ready"
    exit 0
fi
cp $results/6_final.v $views/pme_lane.v
cp flow/lane/pme_lane.func.sdc $views/pme_lane.func.sdc
cp flow/lane/pme_lane.shift.sdc $views/pme_lane.shift.sdc
if [ -s $results/6_final.gds ] && [ "$odb" = "$results/6_final.odb" ]; then
    cp $results/6_final.gds $views/pme_lane.gds
fi
for view in pme_lane.lef pme_lane_slow.lib pme_lane_typ.lib pme_lane_fast.lib pme_lane.v pme_lane.spef \
            pme_lane.pins pme_lane.func.sdc pme_lane.gds; do
    test -s $views/$view || { echo "write_views: $views/$view missing"; exit 1; }
done
touch $views/READY
echo "write_views: $views ready"
