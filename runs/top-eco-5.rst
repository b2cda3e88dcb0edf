Change order: post-route setup repair and the exceptions of this base (top-eco-5)
=================================================================================

The change order of release run signoff-all-4 (commit c59caa6) failed two
sign-off checks: ``slack`` (setup -6.6 ps at SS from ``evt_ready`` into
``u_merge_root_out.head_valid``) and ``frozen`` (exceptions generated on
the closed top of b6c3a35).  This run fixes both, on that run's own
databases, with the scripts of the commit that holds this record.  It is
not a whole ``make signoff``: the next one, at this commit, is.

Cause of the setup miss
-----------------------

Before the route the stage puts delay cells on ``evt_ready``'s net for the
new stage's hold, and moves a gate that then misses setup back along that
chain only as far as hold allows (``relieve_port_setup`` in
``eco/edit.tcl``, since 260f4d6).  It judges that hold on placement
estimates of the changed nets, which on this base read 3.5 ps at FF, so
no gate moved.  Routed and extracted, the same hold reads 57.7 ps: the
estimates were 54 ps pessimistic on these paths, and the fifth delay cell
that they kept cost 17 ps of setup.

Fix
---

``eco/route_fix.tcl``, a scripted stage on the routed and filled ECO
database (``make top-eco-route`` runs it after ``eco/route.tcl``): it reads
``6_0_eco.odb`` with its own extraction, and moves each gate on a path from
an event input port that misses setup (10 ps margin) back along the port's
chain, no further than keeps 10 ps of hold at SS and FF on every path
through it; a delay cell of the stage's own that is left without loads
goes.  Only the changed nets lose their wires and are routed again; the
freed site is filled, and the database is extracted again.  No cell is
added, moved or resized.

The ``[frozen]`` exceptions of ``signoff/pme_top_eco.toml`` were generated
again with ``make eco-frozen`` on this build (closed top and ECO database
of signoff-all-4): 841 cells removed, 730 of them outside the east stage's
two patterns, 45 registers added, one pin reordered.  Its reason now
states this base's ten removed clock cells and nineteen leaves.

Run
---

On signoff-all-4's routed ECO database (``6_0_eco.odb``), in a work area of
its own, two threads (``6_0_eco_fix.log``)::

    eco: routed, before the post-route repair
    eco:   func  event ready          setup SS     -7.0  hold SS    137.0  hold FF     57.7
    eco:   func  whole top            setup SS     -7.0  hold SS     20.4  hold FF      3.3
    eco: post-route: evt_ready has 5 delay cells
    eco: setup: eco__18622_/A1 (-7.0 ps from evt_ready) moved back 1 of 5 delay cells
    eco: post-route: eco__18622_/A1 moved from eco_hold_net_10921 to eco_hold_net_10922
    eco: post-route: eco_hold_10922 drives nothing now and goes, with eco_hold_net_10921
    eco: post-route: 1 nets changed
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco: post-route: detailed route: 2303 s
    eco: after the post-route repair, extracted
    eco:   func  event outputs        setup SS    138.4  hold SS     92.6  hold FF     49.0
    eco:   func  event ready          setup SS     10.5  hold SS    122.7  hold FF     49.8
    eco:   func  whole top            setup SS     10.5  hold SS     20.4  hold FF      3.3

The router's first pass walks the whole strip however few nets changed
(about 19 minutes on two threads per pass; the flow gives the stage five).
A first try of the script stopped on the net left with only its driver
(``no wires on eco_hold_net_10921``), which is why the cell now goes.

The change's count: 394 cells added (one fewer than the stage's 395),
0 moved, 4 resized, 841 removed: 398 of 18,404 placed cells, 2.16%.

Sign-off
--------

``make top-eco-route``'s last step (``do-6_report do-gds``) wrote the final
database and GDS, and ``signoff run signoff/pme_top_eco.toml -j 14
--record`` ran on them, with the regenerated exceptions, in a checkout of
this commit's scripts beside the main one (which is why ``lock`` reads not
applicable: the lock is compared only in the main checkout; the release
run of signoff-all-4 passed it)::

    SIGNOFF OPEN pme_top-eco (not signed off): 27 passed; open: drc, levels;
      not applicable: lock, antenna, rebuilt, faults, record
    OPEN  drc   rule/M4.W.3: 23862 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-all-4's change order
     - after the post-route repair
   * - setup at SS
     - -6.6 ps (``evt_ready``)
     - +10.8 ps
   * - hold at FF
     - +3.3 ps
     - +3.3 ps
   * - frozen
     - fail (exceptions of the earlier base)
     - pass, 7 of 7
   * - ``eco_changed_pct``, cells added
     - 2.20%, 395
     - 2.19%, 394 (0 moved)
   * - clock slew at TT, port skew
     - 54.8 ps, 22.3 ps
     - 54.8 ps, 22.3 ps
   * - power, static IR drop
     - 9.18 mW, 1.18%
     - 9.18 mW, 1.14% on VDD (7.98 mV), 1.18% on VSS (8.25 mV)
   * - mutants, all and control
     - 90.0%, 90.0%
     - 90.0%, 90.0%

The rows of ``pme_top-eco`` in ``runs/signoff.csv`` are this run's.  drc
and levels are open for the base's reasons (``tool:`` row, lane without a
passing run).

The project's checks on the repaired change order (``make eco-check-scan
eco-check-flat eco-pins`` in the same checkout): scan shift through all 18
chains (48,163 of 48,163 scan flops), flat timing with the lanes in both
modes at SS and FF (setup +3.3 ps at SS inside a lane, hold +3.3 ps at FF),
and the south-centre pins pass.  Four-state reset of the patched RTL and
netlist was not run again: neither changed, and it passed in
signoff-all-4.  The hand-off views of the change order were written again
from this database (``make handoff-eco``) and pass their check;
doc/integration.rst gives their arcs.

The south centre after the repair is ``runs/top_eco_south.png``.
