Grid straps on the closed top, the change order built on it, both tops signed off again (signoff-all-10)
=======================================================================================================

Run signoff-all-9 failed both tops on ir alone once the check took the
lanes' own power: 3.34% on VDD and 2.77% on VSS against 2.2%.  This run
adds grid on the closed top's routed database (commit 20761cf, ``make
top-grid-straps``, now the last step of the closure stage), builds the
change order again on that top, and runs both tops' whole sign-off, the
project's checks and the hand-off views.  Same machine and folder as
signoff-all-9 (``/var/cache/dunnage-pme/build-s7``, 15 CPUs, 47 GB, signoff
1.6d); the lane is signoff-all-8's (SIGNOFF PASS), unchanged.  Steps by
hand with the commands of ``flow/signoff.sh`` (``build/s9-chain2.sh``).

Steps
-----

Times are UTC on 2026-12-24::

    top-grid-straps  16:59  17:05  36 straps and their vias on the closed top's repair
                                   database; report and GDS
    top-closed-rc    17:05  17:06  sign-off's parasitics of the strapped top
    top-routing      17:06  17:12  signoff run --only routing: pass (no short)
    top-signoff      17:06  18:54  SIGNOFF OPEN: 28 passed, drc open (tool row)
    eco-build        17:07  18:09  the change order on the strapped top
    eco-frozen       18:09  18:09  [frozen] exceptions written again: unchanged
    checks           18:05  18:24  flat timing, clock skew (SS, TT, FF), port paths: pass
    checks           18:44  18:54  scan, Vt mix, utilization, pins, cells: pass
    eco-signoff      18:09  19:52  SIGNOFF OPEN: 29 passed, drc open (tool row)
    handoff          18:59  19:40  lane and both revisions: written and checked
    eco-checks       19:38  19:49  scan, flat timing, reset, pins, port paths: pass

The grid straps
---------------

``flow/top/grid_straps.py`` reads the repair round's database and adds:

* an M7 strap of each net (0.544 um, the grid's width) over a lane's centre
  where the grid's nearest strap of that net stands more than 1 um from the
  middle of the lane's full-width M6 pin shapes, as near that middle as the
  wires allow (0.1 um from every M7 shape of the design): 13 straps, 7 on
  VDD and 6 on VSS, from 0.002 to 0.642 um off the middle, each with 23
  M6-M7 vias onto the lane's pin shapes and 9 M7-M8 vias (the grid's own
  via definitions);
* a second M8 strap of the grid's width (1.6 um) beside each of the grid's
  M8 straps, 1.04 um away, since the kit's deck caps M8 at 2 um of width
  (M8.W.5): 11 on VDD and 12 on VSS, with 2,467 M7-M8 and 1,173 M8-M9 vias.

Nothing but the grid uses M8, and the top's signals stop at M7.  Lane 5 on
VDD and lanes 0 and 3 on VSS had a strap within 1 um already and got none
over their centre.  The list is ``grid_straps.txt`` in the closed top's
results folder.

Sign-off's ``routing`` (6 of 6, in a run of its own and in the whole run),
``lvs`` and ``grid`` pass on the strapped top.  The top's timing moved
little: setup +40.3 ps at SS (+41.9 ps before), hold +8.1 ps at FF, and the
registers' clock insertion about 4 ps later at SS in flat timing; which
clock wires the new straps load was not read.

Sign-off
--------

*pme_top* (``build/top/signoff``): SIGNOFF OPEN, 28 passed; drc open on its
``tool:`` row alone (24,215 M4.W.3 markers in 356 of 1,776 windows)::

    PASS  ir   drop/VDD 1.853 % (at most 2.2), 13 mV at g_lane[5].u_lane (733.386, 72.447)
               drop/VSS 1.6157 % (at most 2.2), 11.3 mV at g_lane[3].u_lane (489.008, 74.357)

358.8 mW on the workload at TT (349.4 mW in the lanes, 9.40 mW in the top's
cells, 2.87 mW of clock).  Setup +40.3 ps at SS, hold +8.1 ps at FF, slew
worst 281.7 ps at SS, clock slew 41.8 ps at TT, port skew 20.6 ps at SS;
coverage 99.7% and 99.7%, mutants 90% and 90%; levels, equiv, gatesim,
routing and lvs pass.

*pme_top_eco* (``build/top/signoff-eco``): SIGNOFF OPEN, 29 passed; drc open
on the same ``tool:`` row alone (24,185 markers).  Built again on the
strapped top (``make top-eco``), so its grid is the base's; ``make
eco-frozen`` wrote the same ``[frozen]`` exceptions, and frozen, equiv,
electrical, levels and gatesim pass.  ``eco_changed_pct`` 2.33; drop 1.85%
on VDD (13.0 mV at lane 5) and 1.62% on VSS; setup +34.1 ps at SS
(``evt_ready`` to ``u_merge_root_out.head_valid``), hold +7.4 ps at FF,
``evt_valid`` at 500 ps output delay +125.4 ps, clock slew 59.6 ps at TT,
port skew 32.0 ps at SS; 358.6 mW.

Project checks
--------------

On the strapped closed top: flat timing passes in both modes (hold +5.2 ps
at FF, +16.0 ps at SS; across a lane boundary +13.7 ps at FF in func, +6.4
ps in shift); clock skew passes at SS, TT and FF (SS: top's own 602.2 /
636.0 / 670.7 ps, lanes' 627.4 / 663.9 / 696.9 ps, flat spread 94.6 ps);
port paths pass (lane inputs +173.1 ps setup at SS, +62.5 ps hold at FF;
lane outputs +23.0 ps hold at FF; input ports +50.4 ps setup at SS and
+12.0 ps hold at FF; output ports +193.4 ps; between the bands +562.8 ps);
scan through the 18 chains (48,209 flops) and the lane's 2, Vt mix (8.4%,
14.9%), utilization (62.4%, 5.1%), pins and cells (29,273 and 18,384) pass.
The four-state reset check was not run again: its netlists (the lane's and
the top's synthesis) did not change, and it passed on them in
signoff-all-9.

The change order's checks pass: scan through its 18 chains (48,163 flops),
flat timing (hold +5.2 ps at FF), four-state reset of the patched RTL and
its netlist, south-centre pins and port paths (input ports +34.1 ps setup
at SS, output ports +125.4 ps).  Hand-off views of the lane and both
revisions were written (``make handoff``) and passed their arc checks; the
integration notes' model arcs and drop figures come from this run.

What this leaves
----------------

Both tops read SIGNOFF OPEN with only the drc ``tool:`` row open, and the
lane SIGNOFF PASS (signoff-all-8).  No level of the top is signed off.
The databases come from steps run by hand, not from one ``make signoff``.
