The tops' whole sign-off runs with the lane's report named: the top's drop with the lanes' power (signoff-all-9)
================================================================================================================

Run signoff-all-8 left the tops' whole runs on ``levels``, which failed for
want of the lane's report in their configurations.  This run repeats both
whole runs on the same databases with that report named (``report =
"build/lane/signoff/report.json"`` under the lane's ``[[macro]]``), runs
the project's checks and writes the hand-off views.  Same machine (15 CPUs,
47 GB, signoff 1.6d), databases of signoff-all-8 in
``/var/cache/dunnage-pme/build-s7``; the lane's own run is signoff-all-8's
(SIGNOFF PASS), unchanged.  Steps by hand, commands of ``flow/signoff.sh``.

Steps
-----

Times are UTC on 2026-12-24::

    top-signoff    15:13  16:59  SIGNOFF FAIL: 27 passed; ir failed; drc open (tool row)
    eco-signoff    15:13  17:07  SIGNOFF FAIL: 28 passed; ir failed; drc open (tool row)
    checks         15:14  15:25  reset, scan, Vt mix, utilization, pins, cells: pass
    flat timing    15:26  15:46  flat timing and clock skew (SS, TT, FF): pass
    handoff        15:46  15:49  both revisions and the lane: pass
    eco-checks     16:08  16:22  scan, flat timing, reset, pins, port paths: pass
    one-command    15:24  16:43  make signoff at 7251dc9 in an empty folder
                                 (build-s9), stopped by hand when the top's ir
                                 failure was read; it had passed lane-cts,
                                 lane-views-cts, top-place and top-cts

Levels pass on both tops now.

The top's drop
--------------

With the lane's report named, sign-off's ir check adds the lane's own power
(43.68 mW, of which 32.64 mW in its SRAMs) to each lane instance: 358.8 mW
in all, of which 9.40 mW in the top's own cells.  Until this run the lanes
drew nothing in the top's check, and the top's drop of record (1.51% in
signoff-all-8, 1.32% in signoff-all-6) was that of the top's own cells
alone.  Now::

    fail drop/VDD: 3.3394 % (at most 2.2), 23.4 mV at g_lane[0].u_lane (122.346, 72.447)
    fail drop/VSS: 2.765 % (at most 2.2), 19.4 mV at g_lane[5].u_lane (733.424, 74.357)

Read from the check's own files (``ir/VDD.current.csv``,
``ir/VDD.voltage.csv``):

* The check feeds each lane's current into the grid at the middle of each of
  the lane's 23 M6 pin shapes of a net (x = 122.346 um for lane 0, the
  middle of shapes that run from 1.08 to 111.132 um in the lane): the
  currents leaving those 23 points of lane 0 add up to 62.4 mA, 43.68 mW at
  0.7 V.
* The top's M7 straps of a net stand 10.8 um apart at a fixed phase and the
  lanes 122.208 um apart, so that point falls from 0.2 to 5.6 um from the
  nearest M7 strap of its net.  At lane 0 on VDD it is 5.17 and 5.63 um from
  the two straps beside it, and the two M6 stretches (0.288 um, 0.38 ohm per
  square) carry 1.47 and 1.27 mA: 10.0 and 9.5 mV.  At lane 7, 16.0 mV on a
  7.4 um stretch.
* Where the lane's M6 meets the grid's M7 the drop is then about 13 to 17 mV
  on VDD (lane 5, whose middle stands 0.6 um from a strap, reads 16.9 mV
  there), still over the top's 15.4 mV.
* The loss in the grid, I squared R from the check's currents and the kit's
  sheet resistances with the straps' widths, is 2.9 mW in M8, 1.5 mW in M9
  and 0.9 mW in M7 on VDD (2.3, 0.9 and 0.9 mW on VSS), beside 4.8 mW in
  the lanes' M6 stretches.  The vias take little.

The mend (commit 20761cf, run signoff-all-10) adds grid on the closed top's
routed database: an M7 strap of each net over a lane's centre where the
nearest stands more than 1 um from the middle of the pin shapes, and a
second M8 strap beside each of the grid's (the kit's deck caps M8 at 2 um of
width).

Sign-off
--------

*pme_top* (``build/top/signoff``): SIGNOFF FAIL, 27 passed; ir failed (above);
drc open on its ``tool:`` row (24,215 M4.W.3 markers in 356 of 1,776
windows); levels passes.  Setup +41.9 ps at SS, hold +8.1 ps at FF, slew
worst 281.9 ps at SS, clock slew 41.8 ps at TT, port skew 21.3 ps at SS;
mutants 90% and 90%, coverage 99.7% and 99.7%.

*pme_top_eco* (``build/top/signoff-eco``): SIGNOFF FAIL, 28 passed; ir failed
on the same figures (the change order keeps the grid and the lanes); drc
open on its ``tool:`` row (24,185 markers); levels, equiv, frozen,
electrical and gatesim pass.  ``eco_changed_pct`` 2.33, setup +35.7 ps at
SS, hold +7.4 ps at FF, clock slew 59.6 ps at TT, port skew 31.8 ps at SS.

Project checks
--------------

On signoff-all-8's layout: four-state reset of both levels' RTL and
netlists, scan shift through the lane's two chains (2,789 and 2,788 flops)
and the top's 18 (48,209 flops), Vt mix (SLVT 8.4% in the lane, 14.9% in the
top), utilization (62.4%, 5.1%), pin sides and cell count (lane 29,273, top
18,384 by the script's kinds) pass.  Flat timing passes in both modes
(hold +5.2 ps at FF, setup +6.6 ps at SS).  The clock skew check now also
runs at TT and gives the lanes' registers as a group of their own:

====================  ========================  ========================  ========================
registers             SS                        TT                        FF
====================  ========================  ========================  ========================
top's own             598.0 / 632.1 / 666.7 ps  448.7 / 472.6 / 499.5 ps  362.5 / 381.6 / 403.6 ps
lanes' in the top     623.6 / 660.5 / 693.5 ps  472.5 / 498.1 / 516.5 ps  388.0 / 407.8 / 424.1 ps
all, spread           95.6 ps                   67.9 ps                   61.5 ps
====================  ========================  ========================  ========================

``checks/port_paths.py`` (new) reads sign-off's func endpoint slack: lane
inputs +173.8 ps setup at SS and +62.5 ps hold at FF, lane outputs +24.0 ps
hold at FF, input ports +51.4 ps setup at SS (``evt_ready``) and +11.5 ps
hold at FF, output ports +191.3 ps, between the bands +563.1 ps; on the
change order input ports +35.7 ps (``evt_ready`` to the merge root), output
ports +123.9 ps.  Review findings R18 and R19 now have these runs as their
checks.

The change order's checks pass: scan through its 18 chains (48,163
flops), flat timing (hold +5.2 ps at FF), reset of the patched RTL and its
netlist, south-centre pins and port paths.

Hand-off views of both revisions and the lane were written and checked;
the integration notes' model arcs come from them.
