Top, closed variant: whole sign-off run (top-signoff-3)
=====================================================

``signoff run signoff/pme_top.toml --record -j 8 --out build/top/signoff``
on the closed variant (runs/top-closure-1.rst) with the lane's views written
again from sign-off's parasitics, signoff 1.6d, flow and configuration of
commit 895de78, with the
first closure run's 25% slew margin.  The run took 2 h 28 min, most of it in drc.  Verdict::

    SIGNOFF FAIL pme_top (not signed off): 24 passed; failed: macros, drc, record;
    open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - trunk, top-route-4 (timing checks only)
     - closed, this run
   * - setup at SS
     - +42.8 ps
     - +46.6 ps
   * - functional hold, FF / TT / SS
     - -26.8 / -21.2 / -17.1 ps (old lane views)
     - +7.8 / +13.2 / +21.1 ps
   * - shift hold, FF
     - -26.8 ps
     - -13.5 ps, 2 endpoints
   * - slew pins over 320 ps at SS
     - 50 (102 with the new lane views)
     - 1, 348.1 ps at u_bus_east/_213_/Y
   * - clock latency, skew, port skew
     -
     - 601.0 ps SS, 84.1 ps, 20.9 ps
   * - power (the top's own cells, workload)
     - 14.18 mW on the tree variant
     - 9.44 mW, clock 3.03 mW
   * - static IR drop
     - 2.18% on the tree variant
     - 1.58% (11.0 mV), limit 2.2%
   * - placed cells
     - 17,616
     - 17,806

Passed: lock, design, size, structure, lvs, crossings, placement, equiv, rtl,
parasitics, corners, power, grid, coverage (99.7% of lines and branches),
bench, sdc, ir, routing, gatesim, mutants (90% and 90% in control),
exceptions, constrained, clocks and goals.

Misses, each with a row in signoff/pending:

- ``slack``: shift mode only, scan_in[3] into g_lane[1].u_lane/scan_in[1]
  and the same path into lane 0.  The closure stage timed the functional SDC,
  in which the scan inputs are asynchronous, so it never saw these port
  paths.  ``flow/top/closure_shift.tcl`` now finds them in a session of its
  own (-15.5 and -14.8 ps there), and the stage puts delay cells on them;
  that version of the stage has not been run.
- ``electrical``: one bus repeater that the closure stage repaired against a
  global-route estimate came out 28 ps over after the route.
- ``macros``: the top's database holds the lane abstract that it was
  floorplanned with, before the rebuilt lane existed.  The current abstract
  has two more M6 VSS pin shapes (pdngen's channel straps at y = 89.5 um),
  over the lane where M1 to M6 are obstructed.
- ``drc``: 22,475 markers of M4.W.3 ("M4 vertical width may not be an even
  integer multiple of its minimum width") in the 356 windows checked, in
  pairs 0.216 um apart on a 1.536 um pitch.  They are the M4 landings under
  the lane's own SRAM straps, which take the strap's 0.216 um width, six
  times M4's 36 nm.  Each lies exactly on one of the SRAM's M4 supply rails
  (the first marker, y = 121.968 to 122.064 um in the lane, is the flow
  memory's VDD rail at 33.408 um in the macro) and merges with it.  The
  lane's own run takes its SRAMs, which have no layout, as their LEF pins,
  and its drc flags none of these (run lane-signoff-4, 36 of 156 windows);
  the top's run reads the same GDS with the SRAMs as empty cells.  This is
  listed as a fault of the command.  A wider strap (0.312 um) was set in
  the flow and taken back before any run with it finished, since the shapes
  break no rule once the rail is there.
- ``levels``: the lane has no passing run of its own (its power and ir stop
  on the locked register-file entries).
- ``record`` failed only on its stale pending row, now removed; the run
  wrote 29 rows to runs/signoff.csv.

Project checks on the closed variant (``make -k checks``): scan shift passes
through all chains at both levels, SLVT is 9.4% (lane) and 8.0% (top), and
flat timing passes in the functional mode at SS and FF and in shift at SS
(functional hold +7.7 ps at FF, +9.4 ps across a lane boundary).  The
x-reset check stopped on a netlist path that the closed variant does not
have, and now reads the top's synthesis netlist; it was not run again.
