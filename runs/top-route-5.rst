Top built again from synthesis on the rebuilt lane (top-route-5)
================================================================

The top's work area was not at hand either, so the top was built again from
synthesis at commit b1d38b6 (RTL of 49d4fbd, trunk variant): ``make
top-synth`` (four threads, CPUs 8 to 11), then ``make top-cts`` on the
lane's clock-tree views (``TOP_LANE_VIEWS=build/lane/views-cts
LANE_VIEWS=build/lane/views-cts``, four threads, CPUs 8 to 11) while the
lane was routed, then ``make top-final`` on the same views with seven
threads on CPUs 8 to 14.  The floorplan therefore holds the lane abstract
that the routed lane also writes (the two files are equal, runs/lane-route-4.rst),
and the trunk was balanced against the lane insertion of those views,
224.4 ps at SS and 141.8 ps at FF, where run top-route-4 had 144.7 and
87.7 ps from the earlier views.  The GDS merge stopped, since the
clock-tree views have no lane GDS; it was made from the routed database
with the final views (``do-gds``).

Clock tree, from the tree stage's log::

    [INFO FLW-0981] clock trunk: 3531 registers in 15 regions, 228 leaves, 41 branches, 8 lanes on the north taps
    [INFO FLW-0983] clock trunk: north take 6 stages at 7 points, against lanes
    [INFO FLW-0983] clock trunk: south take 4 stages at 1 points, against lanes
      slow: top registers 664.1 ps mean over 3531 (642.0 to 700.9), lane insertion 224.4 ps, spread 3.7 ps
      fast: top registers 392.7 ps mean over 3531 (374.1 to 413.1), lane insertion 141.8 ps, spread 12.3 ps
    [INFO RSZ-0046] Found 443 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1157 hold buffers.

With the lanes' true insertion the lanes are now the latest group, so the
north and south sides take the delay stages (top-route-4: the lanes 1
stage, the north 3).  Global route had no overflow (M2 12.46%, M4 16.43%,
M6 12.02%); its repair found 361 slew violations (235 buffers) and 66 hold
endpoints.  Detailed routing took 24 min 51 s on seven threads and ended
with 0 violations.

Sign-off's timing checks on the routed trunk with the clock-tree views
(``signoff run signoff/pme_top.toml -D variant=trunk -D
lane_views=build/lane/views-cts --only corners,parasitics,slack,clocks,electrical
-j 7``, out folder ``build/top/signoff-timing-cts``)::

    FAIL  electrical   7 of 13 items passed, 74 s
            fail slew/func/SS: 53 pins over; worst u_bus_east/_281_/Y 0.4208 ns (at most 0.32)
    FAIL  slack        27 of 33 items passed, 75 s
            fail hold/func/SS: -0.043782 ns (at least 0), g_lane[6].u_lane/evt_offset[14] to g_leaf[3].u_merge_leaf.u_skid_a.spare[24]$_DFFE_PP_/D; 167 of 8564 endpoints miss
            fail hold/func/FF: -0.033715 ns (at least 0), u_bus_east/bus_out[43]$_DFF_P_/QN to g_readback[3].u_readback.valid$_SDFF_PN0_/SI; 325 of 8564 endpoints miss
    PASS  corners      11 of 11 items passed, 75 s
    PASS  clocks       16 of 16 items passed, 167 s
    figures: period_ns=1 setup_slack_ns=0.01963 hold_slack_ns=-0.043782

Setup holds (+19.6 ps) and no clock pin is over its limits; hold misses as
in top-route-4, on the lane outputs of lanes 4 to 7 into the merge leaves
and read-back stages, now by up to 43.8 ps at SS, since the top's east
leaves (up to 700.9 ps at SS) come later than the lanes' registers (about
661 ps).

Clock arrivals: estimates against sign-off's extraction
-------------------------------------------------------

The trunk's delay stages are chosen at the clock-tree stage on placement
estimates, with the clock wires' resistance set to M6 and M7.  The mean
register arrivals at SS of the three groups that it balances, measured by
the tree stage's own procedure on this top's databases with three sets of
parasitics (lane insertion 216.1 ps from the final views in each), read:

.. list-table::
   :header-rows: 1

   * - group (SS, ps)
     - placement estimates (clock-tree database)
     - global-route estimates
     - sign-off's SPEF of the routed top
   * - lanes' registers
     - 650.5
     - 657.2
     - 626.9 (606.6 to 641.7)
   * - top, north band
     - 659.4
     - 674.4
     - 647.9 (east half 618.5)
   * - top, south band
     - 665.9
     - 684.9
     - 681.1 (west half 659.9, east half 699.4)

On the estimates the three groups lie within 20 ps, as built.  Extracted,
the lanes' clock pins in the east half arrive 30 ps before those in the west
(390.5 to 407.2 ps against 421.1 to 425.7 ps), the north band's east end
leads and the south band's east end trails its west end by 40 ps.  Neither
estimate shows this east-west tilt, so balancing again at global route
would not remove it.  The lane outputs of lanes 4 to 7 into the south
band's east leaves (merge leaves 2 and 3, read-back 2 and 3) are therefore
the hold misses, and the flat skew is over its target.  The trunk's routed
layers were not read, so the tilt's cause within routing (layer choice or
coupling on the trunk) is not settled; it is the next step for the flat
skew.  The table comes from ``make top-clock-groups`` (``flow/top/clock_groups.tcl``,
which reuses the tree stage's ``flow/top/clock_balance.tcl``):
``TOP_GROUPS_STAGE=4_cts`` for the first column, and on the routed
database with ``TOP_GROUPS_SPEF_DIR=build/top/signoff-base/parasitics`` for
the other two.

Sign-off's macros check on the routed trunk (``signoff run
signoff/pme_top.toml -D variant=trunk --only macros -j 4``, out folder
``build/top/signoff-macros-trunk``) passes every item but the pending row
for the lane's abstract, which nothing fails any more::

    FAIL  macros       7 of 8 items passed, 142 s
            fail pending/lef/pme_lane: nothing fails under the pending row pme_top:macros:lef/pme_lane: remove the row

The row is removed: the top built on the current abstract carries the lane
master that the lane writes.
