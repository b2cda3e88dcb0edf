Top ECO: event ports to the south centre
========================================

``make top-eco`` on CPUs 8 to 14 with four threads. It ran on the routed
top of the variant ``tree`` (top-route-3), with sign-off's parasitics of
that same database (top-signoff-2). That database is the best routed top,
but it has not passed sign-off: it misses hold by 24.3 ps at FF and has 72
pins over the slew limit. The ECO netlist is the RTL patch's synthesis
(``build/eco/pme_top_eco.synth.v``), with 45 new flops in ``u_event_south``.
The stage reached the end of its global route and wrote
``6_0_eco_grt.odb``. The detailed route was measured and then stopped, so
there is no routed ECO database, GDS or extracted slack yet.

What the stage did
------------------

The netlist is read in a session of its own and compared with the database
register by register, through the cones of every register input and output
port. A cone is rebuilt only where it ends on a new or removed register.
Fifty-five register inputs (the APB state coding and some steering credits)
differ only because the top was synthesised afresh. They are kept, and the
equivalence check has to judge them. That leaves 138 endpoints: the 45 new
flops, the 45 event outputs, and 48 inputs of kept registers whose cones now
reach the new stage. Most of these belong to the root's output register
(``u_merge_root_out``), whose ready now comes from the new stage and
``evt_ready`` where it came from the east stage's flop.

::

    eco: netlist: 45 new registers, 95 removed, 138 endpoints to rebuild
    eco: event pins: 46 on M5 from 545.724 um, 0.192 um apart
    eco: 91 removed registers taken out of their chains
    eco: 468 cells copied from the netlist, 45 of them registers
    eco: 850 cells swept
    eco: placement: 468 cells, worst move in legalisation 56.44 um
    eco: buffered copies: 84 inputs moved to a nearer copy of their net
    eco: scan: 45 flops join the chain of scan_in[16] (clk) after 559.8, 5.0 um; 3470 flops now, 3.2 um of extra wire
    eco: cells: 493 added, 0 moved, 9 resized, 945 removed
    eco: clock tree: 9 cells removed, 0 moved or resized, 0 added
    eco: added or moved: 502 of 22739 placed cells (2.21%), limit 682

The removed registers are the east stage (91) and the event port's reset
synchroniser (4), which the patch drops. The swept cells are their logic,
the repeaters along the south band, the old port buffers, the old cone of
``u_merge_root_out`` and the clock buffers left without sinks.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - placed cells of the base (3% is 682)
     - 22,739
   * - copied from the netlist (45 flops, 423 gates)
     - 468
   * - delay cells for hold
     - 25
   * - base cells resized by setup repair
     - 9
   * - base cells moved, lanes moved
     - 0, 0
   * - added, moved or resized
     - 502 (2.21%)
   * - removed (95 registers, 850 swept)
     - 945
   * - clock-tree cells added, moved or resized
     - 0
   * - clock buffers removed, left without sinks
     - 9
   * - nets changed, to be routed again
     - 784

The nine clock buffers are ``clock_delay_16176_0``, ``clock_delay_4229_1``,
``clock_delay_17453_0``, ``clock_delay_7623_2``, ``clock_delay_4228_2``,
``clock_delay_4225_1``, ``clkbuf_leaf_66_clk``, ``clkbuf_leaf_67_clk`` and
``clock_delay_4235_0``. The chain through ``clock_delay_4233_2`` stays,
because the tree builder's dummy load ``clkload16`` still hangs on it.

Each new flop sits on the nearest free-running ``clk`` leaf that arrives
within 20 ps of the median of the leaves around it (592.3 ps at SS), with at
most 8 new sinks on a leaf of 30. Without the arrival bound the stage took
``clock_delay_18213_0``, which arrives 60 ps late behind the long-wire
buffer ``wire9052`` (top-signoff-2), and the new stage missed hold by 95 ps.

.. list-table::
   :header-rows: 1

   * - leaf net
     - new flops
     - sinks now
     - arrival at SS (ps)
   * - ``clock_delay_18231_0_net``
     - 8
     - 38
     - 577.1
   * - ``clock_delay_18225_0_net``
     - 8
     - 38
     - 578.4
   * - ``clock_delay_18237_0_net``
     - 8
     - 38
     - 577.2
   * - ``clock_delay_9252_0_net``
     - 8
     - 38
     - 588.8
   * - ``clock_delay_18219_0_net``
     - 8
     - 38
     - 593.1
   * - ``clock_delay_17164_0_net``
     - 5
     - 35
     - 590.1

The new flops join the top's ``clk`` chain (``scan_in[16]``) at the link
that costs the least extra wire, one leaf after the other, and the east
stage's flops leave it. ``checks/scan.sh`` on the stage's netlist
(``6_0_eco_grt.v``) with the lane's final netlist shifts through all 18
chains (18 min on two CPUs); the same check on the base's ``6_final.v``
gave 3,516 on that chain::

    18 chains, lengths 2789 2788 2789 2788 2789 2788 2789 2788 2789 2788 2789 2788 2789 2788 2789 2788 3470 81, 48167 of 48167 scan flops
    SCAN PASS

Timing
------

Functional mode (functional and scan-off SDC with the ECO's 500 ps
budgets), setup at SS and hold at FF, in ps. After the edits, the changed
nets carry global-route estimates and every other net sign-off's
extraction of the base.

.. list-table::
   :header-rows: 1

   * - paths
     - before the ECO
     - after the edits
     - after repair
   * - event outputs
     - +286.6 / +36.6
     - +351.1 / +12.7
     - +351.1 / +12.2
   * - from ``evt_ready``
     - -16.9 / +50.8
     - +199.6 / -50.4
     - +75.0 / +3.9
   * - into the event stage
     - -16.9 / +11.0
     - +231.4 / -16.6
     - +98.1 / +5.4
   * - segment inputs
     - +147.2 / +10.9
     - +147.5 / +10.7
     - +147.5 / +10.7
   * - ``seg_ready``
     - +346.4 / +50.6
     - +346.1 / +53.9
     - +346.1 / +53.9
   * - whole top
     - -16.9 / -24.3
     - -64.1 / -65.3
     - +75.0 / -65.3

Before the edits the event outputs were still the east stage's, timed at
the ECO's 500 ps. The east stage's setup miss from ``evt_ready`` goes with
it. One new setup miss came from the splice: ``scan_out[16]`` at -64 ps,
because the chain's last flop now reaches the scan output through both the
repeaters that fed the east stage and the ten hold buffers behind it.
Setup repair resized cells on that path (+14.6 ps).

``repair_timing -hold`` added nothing on the new logic (RSZ-0064, 230
endpoints with the rest of the top held), so the stage puts ``BUFx2`` delay
cells on ``evt_ready`` (six, for all its loads) and on the failing inputs of
paths that start or end at a new cell, three rounds (19 cells). The worst
hold left is a link of the base's chain between two flops of
``u_merge_root_out``, which the ECO did not touch::

    fast -65.3 u_merge_root_out.head[8]$_DFFE_PP_/QN -> u_merge_root_out.head[7]$_DFFE_PP_/SI
        309.84 ^ clock_delay_18224_5/Y
    38  326.58 ^ clock_delay_18225_0/Y     launch leaf, 8 new sinks, estimated
        326.88 ^ wire9052/Y (126.32 ps)    capture trunk
    30  441.89 ^ clock_delay_18213_0/Y     capture leaf

The capture leaf is the late one behind ``wire9052``. The launch leaf is one
that the ECO loaded, so its net carries a global-route estimate (16.6 fF for
38 sinks, where the unchanged capture leaf reads 28.1 fF for 30 from the
extraction), which puts the launch early. Whether the miss is as large on
the routed database was not measured. The next worst (-28 to -34 ps) are
the root's own skid registers, the base's known miss, and one link out of
the new flops (``u_event_south.data[37]`` to ``u_merge_root.u_skid_b.head[7]``,
-28.5 ps) whose load sits behind an old hold buffer on a held net, so the
stage could not put a cell on it.

With placement estimates in place of the extraction, the driver of the
new stage's load select (``eco__22184_``) read 75.5 fF against 46.1, and
the 45 new scan enables on one ``scan_en`` repeater read 369 ps of slew
against 320. The global-route estimates in the stage show neither, but the
routed extraction has to be checked for both.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - netlist read and written as Tcl data
     - 14 s
   * - libraries, database, sign-off parasitics, before report
     - about 2 min
   * - compare, edits, placement, first incremental global route
     - about 3 min
   * - repair, second incremental global route, views
     - about 4 min
   * - detailed route: pin access over the whole top
     - 7 min 45 s
   * - detailed route: first pass
     - 59 min 13 s, 3,099 violations
   * - detailed route: second pass, stopped at 60%
     - about 35 min, 1,839 violations

The detailed router's first pass walks every gcell of the strip, though
only 784 nets changed, and reroutes around them (12.6 GB). It took most
of the CPU time of the first pass of the base's full route (2 h 17 min
against 2 h 59 min)::

    [INFO DRT-0199]   Number of violations = 3099.
    Short                0    498     15    142      4    277      7     15      3    305      0
    eolKeepOut           0    324      0    178      0    266      0     54      0     57      0
    [INFO DRT-0267] cpu time = 02:17:00, elapsed time = 00:59:13, memory = 12590.93 (MB), peak = 13626.45 (MB)

The base's route needed 17 passes and 1 h 43 min on eight threads, so a
whole ECO route should be planned at about two hours. The stage now writes
its database before the route, and ``make top-eco-route`` starts the route,
fill, extraction, final report and GDS from it.

Picture
-------

``runs/top_eco_south.png`` (``make top-eco-placed-image``) shows 490 to 610 um
of the south band after the stage's global route, with the new cells
outlined in red and the 46 event pins at the bottom edge. Nets routed
before the ECO show their wires; the changed ones have only their guides,
which the picture leaves out. A few copied cells stand in the channel
between lanes 3 and 4, pulled north by ``u_seg_port_reset``, which now
gates ``evt_valid`` from the north centre.

Failed and unchecked
--------------------

Earlier runs stopped or were stopped. On a stand-in netlist (the east stage
renamed), ``repair_design`` put 528 buffers on 53 nets and took setup on the
new stage to -1.25 ns, so it is not used. On the patch's netlist, the first
run rebuilt the APB and steering cones too (705 cells, over the limit),
``repair_timing -setup`` crashed or stopped in buffer removal (GRT-0013),
the second incremental global route stopped on the strip's congestion
(GRT-0116, now allowed), and one run left 44 event outputs on their old
nets, because register names with brackets lost their escapes in a Tcl
list. The route times above come from a run with the same edits as this
one, before the stage wrote its database ahead of the route; it was
stopped in the second pass, since it could not end within the session.

Not run: the detailed route to its end, so also ``eco/route.tcl`` past the
router's second pass, extraction of the routed ECO, the final report and
GDS, sign-off of ``pme_top-eco``, and the shift mode's timing. The shift SDC is not read in the ECO session, because read over the
functional one it leaves the other mode's port delays and exceptions
behind.
