Top, second pass: placement to GDS on the routed lane's views
==============================================================

The top was rebuilt from the RTL of the second design review with the lane
of run lane-route-2.  Synthesis, floorplan and placement ran on CPUs 12 to 14
with three threads and the lane views of its clock-tree database
(``flow/lane/write_views.sh --cts``, same abstract, estimated timing); the
clock tree, routing, fill and the GDS ran on CPUs 0 to 7 with eight threads
and the routed lane's views, as ORFS stage targets on the placed database
(``do-cts do-route do-finish do-gds``).

Synthesis, floorplan and placement
----------------------------------

Synthesis gave 14,789 cells with the eight lane instances, about 14,780 of
the top's own, against 13,383 before (the review fixes and the registered
decode).  The die is 1,100.088 x 151.74 um for the 123.39 um lane, with a
16.2 um north band, a 10 um south band and ends of 64.5 um::

    [INFO FLW-0904] Lane 112.37 x 123.39 um, row 968.99 um wide at (65.556, 11.070); north band 16.20 um, south band 9.99 um, ends 64.48 um

The first global placement on that floorplan stopped::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

It happened in the last passes, when the small guide regions of the merge
tree were settling.  ``MAX_PLACE_STEP_COEF`` is now 1.03 (stock 1.05), and
the placer converged.

Placed timing (``make top-timing``, placement parasitics, lane views of the
clock-tree database) first read -70.1 ps on 30 endpoints, all
``u_registers.response_rdata``: the path runs from the address register
through the decode and a 24-way select buffer, with 85 ps of wire on each of
three long hops, because the core-side registers spread along the band.  The
decode is now registered in a cycle of its own (one more ``clk`` cycle on a
register access, against a ``pclk`` of 10 ns), and placement read::

    worst slack max 11.3
    tns max 0.0
    worst slack min -0.3

Scan put 3,597 top flops in two chains (3,516 on ``clk``, 81 on ``pclk``),
and kept 16 synchroniser flops plain: the four stages of the two request
synchronisers and the twelve new plain stages of the six reset
synchronisers.

Clock tree
----------

The tree was built only once the routed lane's views existed, because the
lane's Liberty insertion at SS was 264 ps from its clock-tree database and
273 ps from its global route, against 189.1 ps routed.  Against that view the
lanes' registers met the mean of the top's 3,534 ``clk`` registers within
3.9 ps at SS and 26.3 ps at FF::

    slow: top registers 582.1 ps mean over 3534, lane insertion 189.1 ps, spread 3.9 ps
    fast: top registers 372.0 ps mean over 3534, lane insertion 107.5 ps, spread 26.3 ps

The top's own registers spread much more: the tree step's own report puts
the latest (a merge leaf's skid ready) at 755.9 ps at SS, 174 ps after the
mean, and sign-off's SPEF gives 525 to 764 ps (see the skew table below).  Hold repair
after the tree added 3,105 buffers, most of them on paths between the lanes
and the merge leaves and read-back stages, and between distant stages of the
scan chain.

Global route
------------

Global route had no overflow (472,853 um of wire).  Its repair left setup at
+7.6 ps and added 55 hold buffers, but one read-back input stayed short::

    final |       0 |      55 |            0 |    +0.1% |  -7.798 | -17.315 | g_readback[1].u_readback.data[31]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Detailed route
--------------

The per-pass violation reports (``-drc_report_iter_step 1``) show where the
router struggled.  After the second pass, 1,513 violations were left, 879 of
them on M2 and 359 on M3, 847 in the south band (y under 10 um) and 401 in
the north band, most between x = 400 and 600 um around the merge root, the
centre bus stage and the steering logic::

    [INFO DRT-0199]   Number of violations = 11178.
    [INFO DRT-0199]   Number of violations = 1513.

The router then went on to 999, 57, 18, 17, 17 and 2, and spent nine passes
on its last violation, a metal spacing to VSS on M3 in the north band,
before it reached 0.  The route took 1 h 19 min on 8 threads.  The last
violations were all M2 and M3 spacing or shorts beside the followpin rails,
in the bands.

Fill, GDS and the final report
------------------------------

Fill and the GDS merge with the lane's layout (``build/lane/views``, from
the lane's routed base database) ran as ``do-finish do-gds``.  The final
report's own drop analysis, with the flow's default sources rather than the
bump array that sign-off uses, read::

    Worstcase IR drop: 2.41e-02 V
    Percentage drop  : 3.83 %

Its pictures of the routed top, the congestion map and the worst path are
``runs/top_routed.png``, ``runs/top_congestion.png`` and
``runs/top_worst_path.png`` (``make top-routed-image``).  The congestion map
shows the south band hottest around the merge root and the read-back stages,
and the north band around the centre bus stage, which is where the router's
last violations were.

Flat timing across the levels
-----------------------------

``checks/flat_sta.sh timing`` read both final netlists with sign-off's SPEF
of each level (``build/top/signoff``, ``build/lane/signoff``), in each mode
at each corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS, TNS
     - worst hold across a lane boundary
   * - func, slow
     - -53.3 ps
     - -27.0 ps, -65.1 ps
     - ``u_bus_east/bus_out[164]`` into lane 6's ``node_write_q``
   * - shift, slow
     - +478.0 ps
     - -80.3 ps, -382.2 ps
     - -51.6 ps into lane 7's first scan flop
   * - func, fast
     - +219.7 ps
     - -60.8 ps, -3,265.5 ps
     - lane 6's ``rst_n_q``
   * - shift, fast
     - +691.1 ps
     - -60.8 ps, -3,574.0 ps
     - lane 6's ``rst_n_q``

The worst hold paths run from the east bus stage into the east lanes.  At SS
the stage's register is clocked at 484.8 ps and lane 6's register at
701.2 ps: the tree balanced the lanes against the mean of the top's
registers, and the bus stages sit 97 ps under that mean.  At FF the east
half of the lanes is also 26 ps off the west half, because the two halves
were matched at the slow corner only.  Those paths need delay on the bus
stage's outputs to the east lanes, or the stage clocked from the lanes'
branch.  The path behind the functional setup WNS of -53.3 ps at SS is not in
the report's per-group listing and was not read.

Clock skew across the levels
----------------------------

``checks/flat_sta.sh skew`` (functional mode, sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - group
     - SS insertion (min, mean, max)
     - SS skew
     - FF skew
   * - lane alone, 5,577 registers
     - 231.2, 255.6, 298.0 ps
     - 66.8 ps, over 50
     - 31.2 ps, within 50
   * - top's own ``clk`` registers, 3,534
     - 525.1, 612.6, 764.3 ps
     - 239.2 ps, over 100
     - 198.9 ps, over 100
   * - all ``clk`` registers, flat, 48,150
     - 525.1, 686.2, 766.8 ps
     - 241.7 ps, over 100
     - 198.9 ps, over 100
   * - ``pclk``, 91
     - 119.3, 124.5, 129.9 ps
     - 10.6 ps
     - 10.2 ps

The top's own tree is the problem: its registers stand along 1,100 um of
bands, and the tree reaches the two ends late.  The lanes sit within a few
picoseconds of the mean, so the skew shows up as hold misses where an early
top register feeds a lane, and as the setup skew of the merge leaves.

Sign-off, first whole run
-------------------------

``signoff run signoff/pme_top.toml -j 8 --out build/top/signoff`` started
at 11:34 on CPUs 0 to 7.  When this record was written it had reported::

    PASS  lock, design, size, equiv, placement, lvs, grid, parasitics, corners, macros
    FAIL  structure    5 of 6 items passed
            fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 118 crossings with no [[crossing]] entry
    FAIL  electrical   1 of 13 items passed
            fail slew/func/SS: 165 pins over; worst u_bus_west/_319_/Y 0.4306 ns (at most 0.32), u_bus_west/_195_/Y 0.4199 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _21983_/Y 23.93 fF (at most 23.04)
    FAIL  slack        27 of 33 items passed
            fail hold/func/SS: -0.00778 ns (at least 0), g_leaf[0].u_merge_leaf.u_skid_b.spare[23]$_DFFE_PP_/QN to g_leaf[0].u_merge_leaf.u_skid_b.spare[0]$_DFFE_PP_/SI; 4 of 8572 endpoints miss
            fail hold/func/FF: -0.029391 ns (at least 0), u_bus_east/bus_out[164]$_DFF_P_/QN to g_lane[6].u_lane/bus_kind[0]; 61 of 8572 endpoints miss, by 0.7254 ns in all
            fail hold/shift/SS: -0.13316 ns (at least 0), scan_in[16] to u_registers.address[9]$_DFFE_PP_/SI; 9 of 8590 endpoints miss, by 0.3011 ns in all

Later it reported::

    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.082531 ns (at most 0.05), u_ingress.pin_data[23]$_DFF_P_/CLK at 0.4945, mean 0.577; 33 of 216 port registers over
            fail slew/func/TT: 160.07 ps (at most 60), u_registers.address[9]$_DFFE_PP_/CLK; 181 of 3625 pins over
    PASS  constrained, exceptions, sdc, bench
    FAIL  power        3 of 4 items passed
            fail period/clk: the workload test=workload runs clk at 10 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload
    FAIL  routing      5 of 8 items passed
            fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: net7673 and net7685 at 295.866 140.112 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 ...: net7673 and net7685 at 295.866 140.124 um
            fail rules/Metal_Spacing/M4: 1 ...: net7673 and net7685 at 295.866 140.124 um
    PASS  gatesim      24 of 24 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 846 of 3671 registers' next states differ from the RTL: u_apb.request, u_apb.request_address[0], u_apb.request_address[1], u_apb.request_address[2], u_apb.request_address[3] and 841 more
            note: 62 registers of the RTL have no partner: u_registers.dropped_segments[31], u_registers.is_dropped_segments, status_staged[3], steer_dropped_segment, u_steer.segment_drop and 57 more
            note: 1 registers of the final netlist have no partner: u_apb.state[2]

Equivalence between the synthesised and the final netlist passed, and the
bench passes on both netlists, so the rtl check's difference lies between
the RTL and synthesis.  With eight lanes every flow ID is supported, so the
dropped-segment path is constant and synthesis removed it; why the APB
side's request registers differ was not read.

The five routing violations sit at one spot in the north band, by the west
bus stage, which the router's last pass reported clean; where they came from
(fill, or a difference between the router's and sign-off's rule reading) was
not read.

Setup passed in every mode and corner.  The unread APB inputs are unread by
design and the crossings are the register handshake, its held data and the
two resets; both are now listed in ``signoff/pme_top.toml`` with their
reasons.  ``signoff run signoff/pme_top.toml --only structure,crossings``
(out ``build/top/signoff-crossings``) then passed both on every item but the
pending rows, which it asked to remove, and they were removed::

    fail pending/unread_input: nothing fails under the pending row pme_top:structure:unread_input: remove the row
    fail pending/unlisted/func: nothing fails under the pending row pme_top:crossings:unlisted/func: remove the row
    note: listed with a reason, and not verified: static/scan_in  The slew misses are on the west bus
repeater's outputs into the band; the hold misses are the skew above.  Each
miss has a row in signoff/pending.  Coverage, mutants, drc, ir, levels and
record had not reported, so the run has no
verdict in this record.

Not run or not checked
----------------------

The top's ECO stage does not exist yet, so the global route's -7.8 ps hold
miss, the sign-off misses and the flat misses above are not mended.  The
top's sign-off run
had no verdict when this record was written.  ``make signoff`` was not run as
one command; its steps were run one by one as this record and the lane's
describe.
