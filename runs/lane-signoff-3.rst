Lane sign-off on the ECO database
=================================

``signoff run signoff/pme_lane.toml -j 7 --out build/lane/signoff`` on the
lane's ECO database (``eco/6_final``, lane-eco-2), on CPUs 8 to 14 from
16:11 to 17:42 (5,448 s), with the bench of commit a1905a8 and the pending
list of commit dc1ad37.

::

    SIGNOFF FAIL pme_lane (not signed off): 24 passed; failed: ir; open: mutants, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Passed: lock, design, placement, grid, size, structure, lvs, equiv,
crossings, bench, routing, parasitics, slack, corners, rtl, coverage,
macros, exceptions, constrained, clocks, sdc, drc, gatesim and power.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-signoff-2 (routed base)
     - this run (ECO)
   * - setup, SS
     - -4.6 ps, 17 endpoints
     - +27.9 ps
   * - hold, FF (both modes)
     - +4.7 ps
     - +4.7 ps
   * - slew pins over 320 ps, SS / TT / FF
     - 63 / not read / 78
     - 51 / 56 / 75, worst 391.6 ps at SS and 416.5 ps at FF
   * - power at TT, workload window
     - not computed (10 ns loading clock)
     - 58.4 mW, of which SRAMs 48.3 mW, clock 4.0 mW, leakage 0.94 mW
   * - static IR drop, over the M6 pins
     - not computed
     - 1.43% (10.0 mV), limit 0.8%
   * - clock skew, latency
     - not read
     - 61.1 ps, 238 ps
   * - mutants, the lane's draw
     - 23 of 30, 14 of 20 in control
     - the same

Setup is met, which closes the slack row of the previous run. Power now
computes, as the workload keeps ``clk`` at 1 ns throughout
(``+steady_clock``)::

    note: activity is counted from 214079 to 224344 ns of the run's 231639

IR drop
-------

The drop check ran for the first time and fails::

    fail drop/VDD: 1.4143 % (at most 0.8), 9.9 mV at u_segment_buffer.u_high.u_ram (77.998, 106.8)
    fail drop/VSS: 1.4297 % (at most 0.8), 10 mV at u_segment_buffer.u_high.u_ram (77.998, 106.8)

The lane is fed over its 23 M6 pin shapes, and the SRAMs' Liberty power
(48 mW of the 58 mW, an estimate from the kit's fakeram views) flows down
through the M5 and M6 straps, 0.12 and 0.288 um wide at a 5.4 um pitch. The
worst point is the segment buffer's upper SRAM, farthest from the pins in
the middle of the block. Wider or denser straps are a floorplan change and
need a new route of the lane, so the item stands in signoff/pending.

Open
----

Electrical (the lookup's select nets, lane-eco-2), mutants (the same
survivors as before; better tests are under way separately) and record. The
run's mutants and coverage used the bench of a1905a8, before those tests.

Mutants with the new table tests
--------------------------------

The bench's ``review`` run gained a part for the two gated tables. Every
byte value is sent in every lane under a class table and then under its
complement, to an automaton in which each class enters its own flagged
node, and two chains of 64 nodes with flags of both values in every group
of 32 end one segment each without ``seg_eof``, so those events come from
the flag copy; a last pass ends segments while a segment-end lookup is
held. A reload may now write only the nodes or only the class table.

``signoff run signoff/pme_lane.toml -j 2 --only bench,coverage,mutants`` on
a copy of commit a1905a8 with that bench (the bench of commit f9f8d38) read::

    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    lines: 99.189 % (at least 90), 367 of 370 covered

It failed only on the pending row for mutants, which is now removed. The
lane's list took 35.3 s of simulation (35.1 s before). Three survivors of
the main draw remain and want better tests: ``u_scheduler.open_beat[1]``
stuck at 1, the reset of ``counter_read_q`` lost, and the flow memory's
read enable stuck at 1; in the control draw, three decodes of the flag
copy's write member stuck at 1 and one write select of the event FIFO.

What the RTL says of the three main survivors:

- The flow memory's read enable stuck at 1 is read at no port: the flow
  state takes ``read_data`` only in the cycle after ``pick_accept``, and
  ``conflict`` keeps writes off that row then, so an extra read changes
  ``rdata_out`` only when nothing samples it.
- ``open_beat[1]`` is read only when a start beat arrives while a segment is
  open (``pme_lane_scheduler.v`` lines 162 to 164, the only lane lines that
  no run reaches). The interface forbids such traffic and does not say what
  happens to it, so no documented check can catch the mutant. That path is
  a weakness: it should be documented and tested, or removed.
- The lost reset of ``counter_read_q`` matters only if a counter-read beat
  reaches the lane in its last reset cycle, which the top's bus stage and
  register block never send. Only a lane-level bench could reach it.

The control survivors 99, 106 and 108 decode flag members that the two
chains do not test (they cover 128 of the 1,024 flag entries); 96 is
probably without effect, since the FIFO's registered ``full`` blocks a push
at eight entries.

The top's draw with the same bench, ``signoff run signoff/pme_top.toml -j 2
--only bench,coverage,mutants`` on the same copy::

    PASS  bench     16 of 16 items passed
    PASS  coverage  3 of 3 items passed (lines 98.975 %, branches 99.145 %)
    PASS  mutants   all 27 of 30 caught (1 others proved equivalent), control 18 of 20

The top's list took 38.2 s of simulation in sign-off's build, close to the
40 s that sign-off asks for. No whole run and no CI run has used this bench.
