Lane sign-off, first whole run
==============================

The whole sign-off command was run on the lane's routed base database
(``base/6_final.odb`` and ``.gds``, run ``lane-route-1``), with the
configuration of signoff/pme_lane.toml as committed with run ``lane-eco-1``
but its [files] on the base database, pinned to CPUs 12 to 14. It took
75 minutes. The verdict::

    SIGNOFF FAIL pme_lane (not signed off): 23 passed; failed: mutants, power, ir, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, lvs, equiv, rtl, grid, routing,
       placement, crossings, electrical, parasitics, corners, macros,
       constrained, exceptions, clocks, sdc
     - pass
   * - bench, gatesim (20 of 20), coverage (98.9% of lines, 98.9% of
       branches in the lane)
     - pass
   * - drc
     - pass (3 of 3 items)
   * - slack
     - open: setup +24.6 ps, hold -0.014 ps at FF on scan_in[0] in both
       modes (signoff/pending)
   * - mutants
     - fail: 24 of 30 in the lane's own draw (bar 26), 18 of 20 in control
   * - power
     - fail on the workload's clock period: 26.52 mW at TT, 100% of 86,403
       pins annotated, but the workload run loads the automaton with clk at
       10 ns
   * - ir
     - not computed, because power failed
   * - record
     - no row for pme_lane in runs/signoff.csv

Figures from the report: 23,520 placed cells, clock latency 228 ps, clock
skew 62.6 ps, router violations 0.

Fixes that followed: the lane's configuration now takes power over the
workload's scanning window, as the top's does (scan_start_ns to
scan_end_ns); this has not been run again. The mutant survivors of the
lane's draw have no new tests yet. The record row needs a whole run with
--record once the other checks pass.
