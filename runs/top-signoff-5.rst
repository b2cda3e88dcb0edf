Top, rebuilt and repaired closed variant: whole sign-off run (top-signoff-5)
============================================================================

``signoff run signoff/pme_top.toml --record -j 7 --out build/top/signoff``
on the closed variant after its repair round (runs/top-repair-1.rst), with
the lane's final views of lane-signoff-5, signoff 1.6d, configuration of
commit 3f68454, on CPUs 0 to 6 and 13 to 14 beside the change order's runs.
The run took 1 h 33 min.  Verdict::

    SIGNOFF OPEN pme_top (not signed off): 27 passed; open: drc, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

Every check that does not pass is on the pending list, and no pending row
is stale.  This is the first whole run on the rebuilt top (top-route-5);
the earlier build's is runs/top-signoff-4.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier build (top-signoff-4)
     - this run
   * - setup at SS
     - +24.5 ps
     - +22.8 ps (``events_empty`` from the east merge)
   * - hold at FF, functional / shift
     - +7.7 / +7.7 ps
     - +6.4 / +6.4 ps (``evt_ready`` into the east event stage)
   * - slew and capacitance pins over the limit
     - 0
     - 0 (worst slew 273.8 ps at SS against 320)
   * - clock: mean latency, skew, port skew, clock slew at TT
     - 598.1 ps, 78.1 ps, 20.9 ps, 47.4 ps
     - 660.4 ps, 120.0 ps, 27.5 ps, 44.4 ps
   * - power (the top's own cells, workload at TT), clock
     - 9.48 mW, 3.02 mW
     - 9.48 mW, 3.00 mW
   * - static IR drop, VDD / VSS
     - 1.65% (11.6 mV)
     - 1.41% (9.88 mV) / 1.15%, limit 2.2%
   * - placed cells of the top
     - 18,192
     - 20,638
   * - wire length
     - 431,040 um
     - 440,625 um
   * - drc markers (M4.W.3, 356 windows)
     - 22,309
     - 24,497

Passed: lock, design, size, structure, lvs, equiv, crossings, electrical
(every event and segment port buffered), parasitics, slack (33 of 33
items, both modes, every corner), corners, rtl, placement, grid, clocks,
exceptions, constrained, sdc, macros (the top's lane abstract is the
routed lane's), bench (16 tests, 46.96 Gb/s, 5.87 Gb/s a lane), routing
(the closure route's two shorts are gone), coverage (99.7% of lines and
branches), power, gatesim (24 of 24), ir, mutants (27 of 30, 18 of 20 in
control) and goals.  The run wrote its figures to runs/signoff.csv.

Open, each a pending row:

- ``drc``: 24,497 M4.W.3 markers on the lane's SRAM tap landings, which the
  command reads from the lane's GDS without the SRAMs' pins (the ``tool:``
  row of runs/top-signoff-3.rst); the other 293,096 markers lie in the 20
  rules that the stock blocks break too, which the command does not judge.
- ``levels``: the lane has no passing run at its own level (its power and
  ir stop on the command's ``macro_mw`` fault).

The mutants' survivors are those of the earlier build: three in lane logic
(``u_match_flags`` write_node compare, a counter bit, ``u_beat_reader``
stage_take) and two in control (``u_apb`` prdata under a core reset, the
scheduler's open_slot), above both bars.

After this run the bench stopped judging event handshakes before the core
first enters reset (commit e09d82d): the change order's synthesised
netlist, started from random flop values, offered a random event on the
first clock edge.  Bench, coverage, mutants and gatesim ran again with that
bench (out ``build/top/signoff-bench``); their verdicts are in the next
section.

With the bench of e09d82d (``signoff run signoff/pme_top.toml --only
bench,coverage,mutants,gatesim -j 7 --out build/top/signoff-bench``, 52
minutes)::

    PASS  bench        16 of 16 items passed, 952 s
    PASS  coverage     3 of 3 items passed, 1938 s
    PASS  gatesim      24 of 24 items passed, 1994 s
    PASS  mutants      2 of 2 items passed, 3146 s

The same five survivors remain; the throughput figures are unchanged.
