#!/bin/sh
# Lane views for the top: abstract LEF, slow and fast timing models, pin order
set -e

work=build/lane
views=$work/views
results=$work/results/asap7/pme_lane/base
orfs="make --no-print-directory -s -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$work"

mkdir -p $views
rm -f $views/READY

for corner in slow fast; do
    case $corner in
        slow) libs=$($orfs print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
        fast) libs=$($orfs print-FAST_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
    esac
    LANE_VIEW_CORNER=$corner LANE_VIEWS=$views LANE_VIEW_LIBS="$libs" \
    LANE_VIEW_ODB=${LANE_VIEW_ODB:-$work/pme_lane_placed.odb} \
    LANE_SDC=flow/lane/pme_lane.func.sdc LANE_TIMING_VIEW=1 \
    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        taskset -c 0-7 openroad -exit -no_splash -threads 8 flow/lane/write_views.tcl \
        > $views/write_views_$corner.log 2>&1 || { tail -20 $views/write_views_$corner.log; exit 1; }
done

cp $results/pme_lane.pins $views/pme_lane.pins
for view in pme_lane.lef pme_lane_slow.lib pme_lane_fast.lib pme_lane.pins; do
    test -s $views/$view || { echo "write_views: $views/$view missing"; exit 1; }
done
touch $views/READY
echo "write_views: $views ready"
