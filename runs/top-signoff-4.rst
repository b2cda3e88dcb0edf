Top, closed variant after the second closure run: whole sign-off run (top-signoff-4)
=====================================================================================

``signoff run signoff/pme_top.toml --record -j 8 --out build/top/signoff`` on
the closed variant of run top-closure-2 (runs/top-closure-1.rst), signoff
1.6d, configuration of commit 895de78.  The run
took 2 h 10 min.  Verdict::

    SIGNOFF OPEN pme_top (not signed off): 26 passed; open: macros, drc, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

Every check that fails is on the pending list, and no pending row is stale.

.. list-table::
   :header-rows: 1

   * - figure
     - first closure result (top-signoff-3)
     - second closure result (this run)
   * - setup at SS
     - +46.6 ps
     - +24.5 ps
   * - hold at FF, functional / shift
     - +7.8 / -13.5 ps
     - +7.7 / +7.7 ps
   * - slew pins over 320 ps
     - 1
     - 0
   * - clock latency, skew, port skew, clock slew at TT
     - 601.0 ps, 84.1 ps, 20.9 ps, 47.0 ps
     - 598.1 ps, 78.1 ps, 20.9 ps, 47.4 ps
   * - power (the top's own cells, workload), clock
     - 9.44 mW, 3.03 mW
     - 9.48 mW, 3.02 mW
   * - static IR drop
     - 1.58% (11.0 mV)
     - 1.65% (11.6 mV), limit 2.2%
   * - placed cells
     - 17,806
     - 18,192
   * - drc markers (M4.W.3, 356 windows)
     - 22,475
     - 22,309

Passed: lock, design, size, structure, lvs, crossings, placement, equiv,
rtl, electrical, parasitics, slack, corners, grid, routing, coverage (99.7%
of lines and branches), bench, clocks, exceptions, constrained, sdc, power,
gatesim, ir, mutants (90%, 90% in control) and goals.  The run wrote 29 rows
to runs/signoff.csv.

Open, each a pending row:

- ``macros``: the top's database holds the lane abstract that it was
  floorplanned with; the current one has two more M6 VSS pin shapes.
- ``drc``: the M4.W.3 markers on the lane's SRAM tap landings, which the
  command reads without the SRAMs' pins (runs/top-signoff-3.rst).
- ``levels``: the lane has no passing run of its own.
