Mutants with the open-segment and lane-reset tests
==================================================

Two runs of the function checks, on CPUs 12 to 14, with the bench of commit
a8aaea5 and the RTL unchanged::

    signoff run signoff/pme_lane.toml -j 2 --only lock,design,bench,coverage,mutants --out build/signoff/lane-mut
    signoff run signoff/pme_top.toml -j 2 --only lock,design,bench,coverage,mutants --out build/signoff/top-mut

Both ended SIGNOFF PARTIAL with the five checks passing, in 5,159 s
(lane-mut) and 5,773 s (top-mut)::

    lane-mut  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    lane-mut  control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    lane-mut  lines: 100 % (at least 90), 370 of 370 covered
    top-mut   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    top-mut   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    top-mut   lines: 99.414 % (at least 90), 679 of 683 covered

.. list-table::
   :header-rows: 1

   * - figure
     - bench of f9f8d38 (lane-signoff-3)
     - bench of a8aaea5 (these runs)
   * - lane, main draw
     - 27 of 30
     - 29 of 30 (28 by the top's bench alone)
   * - lane, control draw
     - 16 of 20
     - 16 of 20
   * - lane lines, branches
     - 99.2%, not recorded
     - 100%, 100%
   * - top, main draw
     - 27 of 30, 1 equivalent
     - 27 of 30, 1 equivalent
   * - top, control draw
     - 18 of 20
     - 18 of 20
   * - top lines, branches
     - 99.0%, 99.1%
     - 99.4%, 99.4%
   * - simulation of the top's list (``rtl_simulation_s``)
     - 38.2 s
     - 36.5 s
   * - simulation of the lane's list
     - 35.3 s
     - 36.6 s

The simulation times are wall time on a shared machine, so the two columns
differ by more than the new part's cost, which was 0.5 s when run alone.

Start beat into an open segment
-------------------------------

``u_scheduler.open_beat[1]`` stuck at 1 survived because no run sent a start
beat while a segment was open, the only case in which the lane reads
``open_beat``.  The steering stage sends such a beat to the open segment's
lane and slot without taking a credit, and the lane closes the open segment
at its last beat and gives the new one a slot.  The interface document
(Segment stream) now states this, with the extra credit that it leaves, and
the model's ``beats_segments`` follows it.  The review run's new part
``open_start`` cuts three segments of lane 0 after one, two and three beats,
checks their events and lane 0's counters, and then sends twenty one-beat
segments with enable at 0, of which the lane must lose the three beyond its
slots, and seventeen more, of which it must lose none.  The mutant is now
caught by ``test=review``, and the scheduler's lines 162 to 164 are covered.
In the top's draw, the group-30 clock gate of the flag copy (mutant 15) is
also caught now, by the same run.

The lost reset of ``counter_read_q``
------------------------------------

The top resets its bus register with the lanes, so no beat ever reaches a
lane near its reset.  The lane's configuration now runs a second bench,
``tb/pme_lane_tb.sv``, as an extra bench.  It offers a counter read at every
edge from four edges before a reset in mid-segment to six after it, and
checks each answer against the lane-reset rule now in the interface document
(Lane partition ports).  Mutant 9 is caught by ``pme_lane_tb.test=reset``.
An extra bench counts for coverage and mutants but not at a release; by the
top's bench alone the lane's main draw is 28 of 30 (93.3%).

The flow memory's read enable
-----------------------------

Mutant 11 (``ren_in`` of the flow memory stuck at 1) survives.  The macro
model ``macros/fakeregfile_128x64.v`` does not ignore the enable: it loads
``rdata_out`` only on a read and holds it otherwise.  The kit's Liberty gives
``ren_in`` a setup and hold time against ``rclk`` and no function, times
``rdata_out`` from every ``rclk`` edge with no condition, and names only
``raddr_in`` in ``memory_read``.  The LEF gives pins alone.  The kit's
Verilog file of the same name has the pins of the single-port fakeram
(``ce_in``, ``addr_in``, ``rd_out``) and makes the output unknown on an edge
without the enable.  So the kit does not promise the hold, but no view
contradicts the model either, and the model was left unchanged.

To see whether the design leans on the hold, a scratch build replaced the
idle output of all three RAM models with ``$random``.  All twelve runs of the
top's list passed.  The mutant reads the flow row in every cycle, but the
flow state takes ``read_data`` only in the cycle after ``pick_accept``, when
both versions have read the same row, so the extra reads change no port in
any cycle and only cost power.  Sign-off's proof cuts the RAM out, and both
it and the set-aside analysis stop in the first frame::

    proof11.log:   Output 0 of miter "proof_proof_miter" was asserted in frame 0.
    spread11.log:  Output 0 of miter "spread" was asserted in frame 0.

No test can catch this mutant.

Not checked
-----------

The bench does not send a start beat into an open segment of an unsupported
flow (``LANES`` = 6 only), or while the lane's 16 slots are full, and does
not make a node or class write in the first edge of a lane reset.  These
three outcomes in the interface document are read from the RTL.  The control
survivors 96, 99, 106 and 108 of the lane and 92 and 94 of the top, and the
top's survivors 9, 10 and 12, were not worked on.
