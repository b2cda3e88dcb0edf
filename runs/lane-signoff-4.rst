Lane, whole sign-off run on the rebuilt lane (lane-signoff-4)
============================================================

``signoff run signoff/pme_lane.toml -j 7 --record --out build/lane/signoff``
on the base database of run lane-route-3, from a checkout with the content of commit fd6c332
(lane RTL unchanged since 5d58ae4; the bench before the open-segment and
lane-reset tests of runs/mutants-1.rst).  CPUs 0 to 7.

::

    FAIL  electrical   13 of 14 items passed, 2284 s
            fail pending/slew/*: nothing fails under the pending row pme_lane:electrical:slew/*: remove the row
    PASS  slack        36 of 36 items passed, 2287 s
    PASS  lvs          7 of 7 items passed, 162 s
    PASS  drc          3 of 3 items passed, 4118 s
    PASS  gatesim      22 of 22 items passed, 4275 s
    PASS  mutants      2 of 2 items passed, 4629 s
    OPEN  power        0 of 1 items passed, 5353 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 5353 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row pme_lane:record:run: remove the row
            note: 24 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pme_lane (not signed off): 25 passed; failed: electrical, record; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Timing at every corner, from the run's own tables (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +3.3
     - +19.5
     - +151.7
     - +15.1
     - +202.1
     - +7.9
   * - shift
     - +9,003.3
     - +19.5
     - +9,151.7
     - +15.1
     - +9,202.1
     - +7.9

No pin exceeds the 320 ps slew limit at any corner; the worst at SS is
265.4 ps (``_42704_/C``), where lane-signoff-3 read 391.6 ps on the lookup's
select nets.  The worst capacitance slack at SS is 16.4 fF.  The 25% slew
margin in repair is what moved these nets: global-route repair found 9 nets
over its tighter target and buffered them, where it had found one before.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-signoff-3 (ECO database, earlier flow)
     - lane-signoff-4 (base database, this flow)
   * - setup at SS
     - +27.9 ps (after 22 SLVT swaps)
     - +3.3 ps (no ECO)
   * - hold at FF
     - +4.7 ps
     - +7.9 ps
   * - slew pins over 320 ps at SS / TT / FF
     - 51 / 56 / 75
     - 0 / 0 / 0
   * - static drop
     - 1.43% (sign-off, assumed SRAM power)
     - 0.88% on VDD, 0.53% on VSS (``check-lane-ir``, corrected SRAM power)
   * - clock insertion, clock-tree stage, SS / FF
     - 259.2 / 145.4 ps
     - 226.4 / 135.9 ps
   * - cells
     - 28,783
     - 28,859
   * - SLVT share
     - 6.0%
     - 9.4%

Both fails are pending rows that nothing fails under any more, the slew
row and the record row, and both are now removed; the record check wrote
the run's 24 figures to runs/signoff.csv.  A run with the current rows
would read OPEN on power and ir alone.

Power and ir stop as in run power-1, since the locked limits give the
register files a ``macro_mw`` of 0.0 and the command takes only entries
above zero.  The power step's instance table gives 38.8 mW (SRAMs 27.8 mW
from their views, logic 10.9 mW), 43.6 mW with the banks' 1.2 mW added.
``checks/lane_ir.tcl`` on that table::

    IR power 43.55 mW
    IR VDD worst drop 6.17 mV, 0.88%
    IR VSS worst drop 3.73 mV, 0.53%
    IR FAIL: worst drop 0.88% over 0.80%

Only 15 of 49,840 nodes lie over 0.8%, all on one row at y = 118.5 um
between x = 70.3 and 71.7 um (``sram_clock_buffer_5``, two hold buffers,
fill), a row fragment beside the segment buffer's upper SRAM whose rails
reach an M5 strap only along M2.  The SRAMs themselves now read 0.14% on VDD
and 0.22% on VSS.  The estimate made on the placed database (0.45%) spread
the logic's power evenly and so missed this spot.  The next attempt is a
core strap or an M6 pin over that fragment, judged with the same script on
the placed database with the power table of this run.

The project's own checks on this database: 28,859 cells by kind (19,085
logic, 5,577 scan flops, 96 clock gates, 758 clock-tree cells, 1,749 hold
and 1,435 repair buffers, 152 ties), utilization 61.5% of the free core,
SLVT 9.4% of the cells.  Scan shift, flat timing and skew need the top's
routed database and were not run on this lane.
