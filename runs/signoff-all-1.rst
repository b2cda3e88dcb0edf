Every level from a clean checkout (signoff-all-1)
=================================================

``make signoff`` (``flow/signoff.sh``) run once, as one command, in a fresh
clone of commit b6c3a35 with an empty ``build/`` folder, signoff 1.6d, on the
15 CPUs of this machine with the steps' own CPU sets and thread counts.  It
rebuilt the lane, the top and the change order to GDS, ran the sign-off
command on ``pme_lane``, ``pme_top`` and ``pme_top_eco``, the project's
checks on both revisions and the hand-off views.  The clone lay outside the
working tree, so sign-off's ``lock`` check, which compares the limits with
the locked copy beside the working tree, had nothing to compare and reads
"not applicable" in all three runs; it passed in the runs from the working
tree (lane-signoff-5, top-signoff-5, top-eco-4).

Steps
-----

From ``build/signoff-all/steps.txt`` (UTC)::

    lane-cts       23:01:35  23:09:13  pass
    lane-views-cts 23:09:13  23:09:53  pass
    top-cts        23:09:53  23:17:01  pass   four threads, CPUs 8-11
    top-route      23:17:01  23:35:53  pass   seven threads, CPUs 8-14
    lane-build     23:09:53  23:52:20  pass   eight threads, CPUs 0-7
    top-finish     23:52:23  23:56:10  pass
    top-base-rc    23:56:10  23:56:58  pass
    lane-signoff   23:52:20  00:42:18  pass   SIGNOFF OPEN, -j 7 on CPUs 0-6
    top-closure    23:56:58  01:04:34  pass   eight threads, CPUs 7-14
    top-closed-rc  01:04:34  01:05:20  pass
    eco-synth      01:05:20  01:05:39  pass
    eco-build      01:05:39  01:24:34  pass   five threads, CPUs 8-12
    top-signoff    01:05:20  02:19:14  pass   SIGNOFF OPEN, -j 7 on CPUs 0-6
    eco-signoff    01:24:34  02:40:51  pass   SIGNOFF OPEN, -j 7 on CPUs 8-14
    checks         02:40:51  03:11:33  FAIL   clock skew and the lane's drop stand-in
    eco-checks     03:11:33  03:31:43  pass
    handoff        03:31:43  03:34:21  pass

The command took 4 h 33 min and ended ``signoff: failed: checks`` (exit
status 1).

A sign-off step passes when the command ends with exit status 0, which
SIGNOFF OPEN does; the verdicts are below.

Same databases as the runs of record
------------------------------------

Every database that the runs of record were made on came out byte for byte
the same (``cmp``): the lane's clock-tree, routed and final databases, its
netlist and timing views (its GDS and SPEF differ only in their time
stamps), and the top's netlist, floorplan, placement, tree, global and
detailed route, final database of the trunk variant, the closure's and the
repair round's databases and the closed variant's ``6_final.odb``.  The
sign-off parasitics of the routed trunk are equal below their headers.  The
lane's and the top's sign-off runs read every figure as lane-signoff-5 and
top-signoff-5 did, but the RTL simulation's run time.

The change order's netlist is not the same file as top-eco-4's, which came
from ``make eco-synth`` on the lane views of an earlier lane build: the
patched RTL is equal, and the new netlist numbers its nets differently and
has two logic cells fewer (13,066 against 13,068).  The stage's figures are
those of top-eco-4 (294 cells copied, 766 swept, 358 added, 4 resized,
861 removed, 1.75% of 20,638 placed cells, 0 router violations), and its
sign-off run reads every figure as top-eco-4's second run but that cell
count.

Verdicts
--------

::

    SIGNOFF OPEN pme_lane (not signed off): 25 passed; open: power, ir;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pme_top (not signed off): 26 passed; open: drc, levels;
      not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pme_top-eco (not signed off): 27 passed; open: drc, levels;
      not applicable: lock, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - pme_lane
     - pme_top
     - pme_top-eco
   * - setup at SS
     - +3.3 ps
     - +22.8 ps
     - +29.2 ps
   * - hold at FF
     - +7.9 ps
     - +6.4 ps
     - +7.9 ps
   * - power, static IR drop
     - open (tool row)
     - 9.48 mW, 1.41%
     - 9.27 mW, 1.41%
   * - placed cells
     - 28,852
     - 20,638
     - 20,135
   * - drc
     - pass
     - 24,497 M4.W.3 (tool row)
     - as the base (tool row)

Every open item is on the pending list with the reason it had before.  No
row of ``runs/signoff.csv`` changed, since every recorded figure repeated.

Project checks
--------------

``make -k checks`` on the base and ``make -k eco-checks`` on the change
order read what runs/top-repair-1.rst and runs/top-eco-4.rst read.  Four-state
reset of both levels' RTL and netlists, scan shift through the lane's 2
chains and the top's 18 (48,209 of 48,209 scan flops), Vt mix (SLVT 9.4% in
the lane, 6.9% in the top), utilization (61.5% and 5.4%), pin sides and the
cell count (28,859 and 20,646) pass, as does flat timing in both modes at SS
and FF (setup +3.3 ps at SS inside a lane, hold +3.9 ps at FF).  Two fail,
both pending rows::

    lane      clk     5577 pins  insertion min  179.8 mean  224.0 max  253.7  skew   73.9 ps, over 50
    top_own   clk     3531 pins  insertion min  640.0 mean  700.6 max  769.0  skew  129.0 ps, over 100
    flat      clk    48147 pins  insertion min  568.3 mean  638.3 max  769.0  skew  200.8 ps, over 100
    IR FAIL: worst drop 0.88% over 0.80%

On the change order, scan shift, flat timing with its SDC, four-state reset
of the patched RTL and netlist, and the south-centre pins pass.  The
hand-off views of both revisions and the lane were written and pass
``handoff-check-base`` and ``handoff-check-eco``.
