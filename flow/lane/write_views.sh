#!/bin/sh
# Lane views for the top: abstract LEF, a timing model a corner, netlist, SPEF, SDC, pin order, GDS
# Usage: write_views.sh [RESULTS], the stage's results folder (default: the base flow's)
set -e

work=build/lane
views=$work/views
results=${1:-$work/results/asap7/pme_lane/base}
odb=${LANE_VIEW_ODB:-$results/6_final.odb}
orfs="make --no-print-directory -s -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$work"
extra_libs=$($orfs print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: *//')

test -s $odb || { echo "write_views: $odb missing"; exit 1; }
mkdir -p $views
rm -f $views/READY

# One session a corner: with several corners loaded, every model would get
# the slow corner's clock-to-output.
for corner in slow typ fast; do
    case $corner in
        slow) libs=$($orfs print-WC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
        typ)  libs=$($orfs print-TC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
        fast) libs=$($orfs print-BC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//') ;;
    esac
    LANE_VIEW_CORNER=$corner LANE_VIEWS=$views LANE_VIEW_LIBS="$libs $extra_libs" \
    LANE_VIEW_ODB=$odb LANE_SDC=flow/lane/pme_lane.func.sdc LANE_TIMING_VIEW=1 \
    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        taskset -c 0-7 openroad -exit -no_splash -threads 8 flow/lane/write_views.tcl \
        > $views/write_views_$corner.log 2>&1 || { tail -20 $views/write_views_$corner.log; exit 1; }
done

cp $results/pme_lane.pins $views/pme_lane.pins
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
