Top on the rebuilt lane, new RTL and trunk tree (top-route-4)
=============================================================

The top was built again from synthesis at commit c155189 (the RTL without
the constant registers, synthesis without state-machine recoding) with the
lane's views of run lane-route-3 copied into the work area.  The floorplan
and placement use the lane's abstract, which has the outline and pins of
the earlier lane, and ran as ``make top-place`` before the routed lane's
views existed, with the earlier lane's timing views.  The clock tree and
everything after it read the new lane's views.

Placement (``make top-timing``, ideal clocks)::

    worst slack max -3.3
    worst slack min -0.2

The clock tree was first built with the ``tree`` variant, whose repair at
global route then worked for 700 iterations at -2.5 ps on the read-back and
merge-leaf inputs; that run was stopped.  The ``trunk`` variant (run
top-clock-1) was then built from the same placement.  Its first attempt
stopped in the post-tree hook::

    [INFO FLW-0982] clock trunk: mean arrivals (ps) lanes slow 572.8, fast 344.5; north slow 544.6, fast 323.8; south slow 588.6, fast 355.6
    Error: cts.tcl, 90 invalid command name "NULL"

With the shorter lane tree the lanes are no longer the latest group, so
both the lanes and the north heads take delay stages, and they share each
tap's net.  The stages were named after their net, so the second name
already existed.  They are now numbered (commit b671525).  The run that
followed::

    [INFO FLW-0983] clock trunk: lanes take 1 stages at 8 points, against south
    [INFO FLW-0983] clock trunk: north take 3 stages at 7 points, against south
    [INFO FLW-0985] clock trunk: mean arrivals (ps) lanes slow 594.1, fast 356.2; north slow 597.9, fast 353.7; south slow 588.6, fast 355.6

The earlier lane's views gave 4 stages at each north head and 1 ahead of
the south trunk.  The new lane is now 16 ps ahead of the south side rather
than the latest, so it takes 1 stage in front of each lane pin and the north
heads 3, still 29 BUFx2 in all.  Global route, no overflow::

    M2             1870615        234756           12.55%             0 /  0 /  0
    M4             1731707        277239           16.01%             0 /  0 /  0
    M6             1199529        144248           12.03%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - repair
   * - clock tree, before repair
     - -23.5
     - -69.9
     -
   * - clock tree, after repair
     - +11.9
     - +10.0
     -
   * - global route, after repair
     - +20.7
     - +10.1
     - 441 slew violations, 251 buffers; 51 hold buffers

Detailed routing (variant ``trunk``, seven threads on CPUs 8 to 14) ended
with 0 violations in under an hour, and the final report and GDS followed.
The routed top has 17,616 cells (``checks/cell_kinds.tcl``): 9,638 logic,
3,593 scan flops, 28 plain flops, 377 clock-tree cells, 1,039 hold and
2,899 repair buffers, 42 ties.  SLVT is 8.1% of them, and every pin is on
its side.  Scan shift (``checks/scan.sh``) passes through all 18 chains with
the rebuilt lane's netlist.

Sign-off's timing checks on it, ``signoff run signoff/pme_top.toml -D
variant=trunk --only corners,parasitics,slack,clocks,electrical -j 8``::

    PASS  parasitics   3 of 3 items passed, 104 s
    OPEN  electrical   11 of 13 items passed, 104 s
            fail slew/func/SS: 50 pins over; worst place6977/Y 0.4012 ns (at most 0.32), place6963/Y 0.3936 ns (at most 0.32)
    FAIL  slack        27 of 34 items passed, 105 s
            fail pending/setup/func/SS: nothing fails under the pending row pme_top:slack:setup/func/SS: remove the row
            fail hold/func/FF: -0.026801 ns (at least 0), g_lane[6].u_lane/rd_data[2] to g_readback[3].u_readback.data[2]$_DFF_P_/D; 128 of 8564 endpoints miss, by 1.094 ns in all
    PASS  corners      11 of 11 items passed, 105 s
    FAIL  clocks       16 of 17 items passed, 264 s
            fail pending/slew/*: nothing fails under the pending row pme_top:clocks:slew/*: remove the row
    figures: period_ns=1 setup_slack_ns=0.042847 hold_slack_ns=-0.026801

.. list-table::
   :header-rows: 1

   * - figure
     - tree variant, earlier lane and RTL (top-signoff-2)
     - trunk, rebuilt lane, new RTL
   * - setup at SS
     - -17.5 ps (4 endpoints)
     - +42.8 ps
   * - hold at FF
     - -24.3 ps (57 endpoints)
     - -26.8 ps (128 endpoints)
   * - clock pins over 60 ps at TT
     - 83
     - 0
   * - slew pins over 320 ps at SS
     - 72
     - 50
   * - cells
     - 22,739
     - 17,616

Setup and clock slew now pass, and their pending rows are removed.  Of the
128 hold misses at FF, 125 are lane outputs into the merge leaves and the
read-back stages of lanes 4 to 7 (44 into ``g_leaf[3]``, 35 into
``g_leaf[2]``, 46 into ``g_readback[2]`` and ``[3]``).  Review finding R18
expected such misses, since the trunk balances each lane at its latest
clock pin.  The flat skew run (``checks/flat_sta.sh skew`` on this run's and
lane-signoff-4's parasitics) does not bear that cause out on average: at SS
the top's own registers have a mean insertion of 639.5 ps and all registers
flat 688.9 ps, so the lanes' registers sit later than the top's, and the
lane alone spreads 73.9 ps (179.8 to 253.7 ps).  The misses therefore come
from where the lanes' read-back and event output registers sit in that
spread against the east half's leaves, which is not yet settled.  The
project's flat timing (``checks/flat_sta.sh timing``, both netlists with
their sign-off SPEF) reads those same paths with slack to spare::

    func   slow  hold  across a lane boundary     46.4 ps at g_readback[3].u_readback.data[2]$_DFF_P_/D
    func   fast  hold  WNS    -20.8 ps  TNS        -28.7 ps
    func   fast  hold  across a lane boundary      9.4 ps at g_readback[3].u_readback.data[2]$_DFF_P_/D
    shift  fast  hold  WNS    -20.8 ps  TNS        -33.1 ps
    shift  fast  hold  across a lane boundary     -2.5 ps at g_lane[1].u_lane/u_counters.read_data[10]$_SDFF_PN0_/SI

So the lane's timing view makes the top's hold at the lane outputs about
36 ps worse at FF and 63 ps worse at SS than the flat netlists show, and
the view, not the trees, is the first thing to examine.  Flat, setup passes
everywhere (+3.3 ps at SS, inside the lane), and hold misses by 20.8 ps at
FF on a path inside one level, not at a boundary in func mode, plus one
shift path into a lane at -2.5 ps.  Flat clock skew (``checks/flat_sta.sh
skew``): the lane alone 73.9 ps at SS against its 50 ps (41.3 ps at FF), the
top's own registers 88.5 ps, and all registers flat 155.4 ps at SS and
100.9 ps at FF against 100 ps.  The rest of the whole
run (drc, lvs, power, ir and the function checks) was not run on this
database.
