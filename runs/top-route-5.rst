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

Closure stage (top-closure-3)
-----------------------------

``make top-closure-signoff`` (sign-off's parasitics of the routed trunk,
``build/top/signoff-base``, lane views of lane-route-4), then ``make
top-closure TOP_CLOSE_CPUS=8-14`` (eight threads).  From the stage's log::

    closure: 416 shift-mode loads under 8 ps
    closure: before, sign-off parasitics
    closure:   func  setup SS     19.6  hold SS    -47.9  hold FF    -35.0
    closure:   slew and capacitance items over the limit: 55
    [INFO RSZ-0034] Found 611 slew violations.
    [INFO RSZ-0039] Resized 183 instances.
    [INFO RSZ-0038] Inserted 486 buffers in 428 nets.
    closure: hold misses left before the route: 0      (966 delay cells)
    closure: 1191 delay cells for shift-mode hold
    closure: cells: 2643 added, 183 resized, 0 removed
    closure: 3810 nets changed, wires of 0 removed

where top-closure-2 added 576 cells: the hold misses of the extracted
clock tilt above (up to 47.9 ps at SS) take 2,157 delay cells of 8 ps.  The
detailed route reached 2 violations at its 27th pass, after 67 minutes,
and its passes on stubborn tiles then took up to 17 minutes each without
change (the 43rd took 16 min 51 s).  That run was stopped at its 44th
pass, and the stage was run again from its own database before the route
with the passes capped at 28 (``make top-closure-resume
TOP_CLOSE_DRT_END_ITER=28``, eight threads on CPUs 7 to 14; commit
b6da3cb).  It repeated the first run's passes and ended with the same 2
violations, two M2 shorts at x = 689.8 um, y = 5.7 and 7.1 um in the south
band (``_00503_`` with ``close_hold_net_11891``, ``_00561_`` with
``_05341_``)::

    closure: detailed route: 3593 s
    closure: after the route, extracted
    closure:   func  setup SS     23.0  hold SS     23.8  hold FF      6.1
    closure:   slew and capacitance items over the limit: 0

Sign-off's checks on the closed variant (``signoff run
signoff/pme_top.toml --only
corners,parasitics,slack,clocks,electrical,macros,routing,lvs,placement,structure,grid
-j 7``, out folder ``build/top/signoff-timing-5``)::

    PASS  structure    7 of 7 items passed, 56 s
    PASS  electrical   13 of 13 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 98 s
    PASS  slack        33 of 33 items passed, 99 s
    PASS  corners      11 of 11 items passed, 100 s
    PASS  placement    4 of 4 items passed, 107 s
    PASS  grid         7 of 7 items passed, 165 s
    PASS  clocks       16 of 16 items passed, 237 s
    PASS  macros       7 of 7 items passed, 251 s
    FAIL  routing      4 of 6 items passed, 499 s
            fail rules/Short/M2: 2 in .../routing/violations.txt: _00503_ and close_hold_net_11891 at 689.881 5.715 um, _00561_ and _05341_ at 689.783 7.101 um
            fail shorts: 2 shorts: _00561_ to _05341_ on M2 at 689.780 7.101 um, _00503_ to close_hold_net_11891 on M2 at 689.889 5.715 um
    FAIL  lvs          6 of 7 items passed, 399 s
            fail shorts: 2 shorts: _00503_ to close_hold_net_11891, _00561_ to _05341_
    figures: die_area_um2=1.6693e+05 core_area_um2=1.6423e+05 cell_area_um2=2878.7 wire_length_um=4.4054e+05 period_ns=1 setup_slack_ns=0.02295 hold_slack_ns=0.006354

Setup, hold, slew, capacitance, clock slew and skew and the lane abstract
pass in both modes at every corner.  The router's two M2 shorts fail
routing and lvs; they need a scripted repair on the routed database (their
four nets' wires taken off and routed again), which was not run.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +23.0
     - +23.8
     - +200.5
     - +15.0
     - +281.0
     - +6.4
   * - shift
     - +431.4
     - +23.8
     - +575.7
     - +15.0
     - +652.6
     - +6.4

(ps, the worst path of each report in ``timing/MODE/CORNER``).
