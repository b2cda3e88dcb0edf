Whole run of the repaired RTL, finished by hand (signoff-all-6)
==============================================================

The RTL mends of commit 59ed471 (credit bound, shortest internal reset, held
response, segment hand-over at F3) need a new lane and a new top, so every
level was built again from an empty build folder
(``/var/cache/dunnage-pme/build-rel1``) in a worktree of its own, on a new
machine of the same kind (15 CPUs, 47 GB, signoff 1.6d).  ``make signoff``
was started at commit 36131c9 at 18:13 UTC on 2026-12-23.  It did not run
through: the top's clock-tree stage stopped, the kernel killed the lane's
detailed route for memory, the routed lane read slew over the limit, and the
change order's stage crashed in OpenSTA.  Each was mended in a commit of its
own, and the remaining steps were run by hand with the commands and CPUs of
``flow/signoff.sh`` (scripts outside the repository; every step's times and
result are in ``build/signoff-all/steps.txt``, excerpted below).  So this is
not a one-command release run, and its databases come from commits 36131c9
(lane to its clock tree, top placement), 83e4d6e (top clock tree to the
closure stage, lane route) and a7461f3 (the lane's ECO stage, the change
order), with the testbench of 4acf162.

Steps
-----

::

    lane-cts        18:13:39  18:23:14  pass   36131c9, make signoff
    lane-views-cts  18:23:14  18:23:57  pass
    top-place       18:23:57  18:29:36  pass
    top-cts         18:29:36  18:31:59  FAIL   FLW-0997: no clock_north_head_0
    top-cts         18:46:28  18:49:17  pass   83e4d6e, by hand from here on
    lane-build      18:23:57  19:01:28  FAIL   detailed route killed (out of memory)
    top-route       18:49:17  19:29:05  pass
    lane-build      19:11:00  19:54:06  pass   make lane-final again, from global route
    top-finish      19:54:06  19:58:52  pass
    top-base-rc     19:58:52  19:59:46  pass
    top-closure     19:59:46  20:37:28  pass
    top-closed-rc   20:37:28  20:38:23  pass
    lane-eco        20:43:45  21:26:34  pass   make lane-eco LANE_ECO_REPAIR_DESIGN=1
    eco-synth       20:44:02  20:44:25  pass
    eco-build       20:44:25  20:46:00  FAIL   OpenSTA signal 11 (twice)
    testbench       21:14:47                   tb/pme_tb.sv of 4acf162 checked out
    eco-build       21:26:59                   a7461f3, the stage in two sessions
    top-signoff     21:30:02  21:45:20  stopped: lvs read the lane's GDS of before its ECO
    top-gds         21:45:52  21:46:02  pass   the closed top's GDS with the new lane GDS
    lane-signoff    21:26:34  22:41:52  FAIL   SIGNOFF FAIL, 26 passed: ir, electrical
    eco-build       21:26:59  22:29:03  pass
    eco-frozen      22:29:03  22:29:08  pass   728 lines written into the [frozen] table
    top-signoff     21:46:02  23:25:54  pass   SIGNOFF OPEN, 27 passed: drc (tool row), levels
    checks          22:41:52             FAIL   lane skew, flat hold in shift at FF, lane drop
    eco-signoff     22:41:52             FAIL   equiv, electrical (see below)

What stopped, and the mends
---------------------------

*Top clock tree.*  On the new placement the north band over lane 0 holds no
clk register, so the trunk built no ``clock_north_head_0``, and the stage
stopped on the entry ``north 0 -1`` of ``TOP_CLOCK_POINT_STAGES``::

    [ERROR FLW-0997] clock trunk: no clock_north_head_0

A region without registers now gets no stages, with a warning (83e4d6e)::

    [WARNING FLW-0997] clock trunk: north 0 has no registers and no head, so its -1 stages are not applied

*Lane route.*  The lane's detailed route (12.2 GB) and a testbench compile
beside it (15.4 GB) ran the machine out of memory at 19:01, and the kernel
killed the router.  ``make lane-final`` ran again from the global route.
Simulation builds outside the flow were then made the kernel's first choice
for the rest of the run.

*Lane slew.*  A sign-off run of that lane (``build/lane/signoff-pre``, not
recorded) passed slack at every corner but read 60 pins over 320 ps at TT
and 90 at FF, all on one net::

    fail slew/func/TT: 60 pins over; worst _25748_/A2 0.3546 ns (at most 0.32)

It is ``net4430``, a ``BUFx10`` placement buffer driving 113 loads of
``u_fetch.f1_byte[0]``, the byte register's bit 0 into the class table's read
mux.  The lane's ECO stage with its slew repair on sign-off's parasitics
(``make lane-eco LANE_ECO_REPAIR_DESIGN=1``) added one buffer and rerouted
two nets; slack moved from +7.09 to +7.83 ps at SS.  The lane of record is
therefore the ``eco`` stage, and its sign-off reads ``-D stage=eco``.

*Change order.*  ``eco/eco.tcl`` crashed at its first report after the edits::

    eco: 515 nets changed by the edits
    eco: after the edits, placement estimates on the changed nets
    Signal 11 received
     2# sta::Search::seedInputDelayArrival(...)

The SDC gives the port delays a reference register near the mean clock
arrival, and OpenSTA crashes once that register is deleted (the sign-off
command's SDC helper says as much).  On this base the reference is one of
the registers that the edits delete.  The stage now ends its first session
with the edited database and a state file, and the repair runs in a second
session that reads the SDC afresh (``eco/eco_repair.tcl``, a7461f3).

*Top GDS.*  The closed top's GDS had been merged before the lane's ECO
stage, so sign-off's lvs read a lane cell unlike its library::

    fail gds/cells: 1 cells differ between the GDS and the database: pme_lane is not drawn as in its library

The GDS was merged again from the same database with the new lane GDS
(ORFS ``do-gds``, variant ``closed``), and the top's sign-off started again.

Sign-off
--------

::

    SIGNOFF FAIL pme_lane (not signed off): 26 passed; failed: ir, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pme_top (not signed off): 27 passed; open: drc, levels;
      not applicable: frozen, antenna, rebuilt, faults, record

The lane's two failures are misses of the design and are now on
``signoff/pending``, so a run on the current tree reads them as open::

    fail drop/VDD: 0.97529 % (at most 0.8), 6.83 mV at clkbuf_4_14_0_clk_regs (71.064, 110.43)
    fail drop/VSS: 0.80529 % (at most 0.8), 5.64 mV at sram_clock_buffer_5 (70.821, 118.26)
    fail slew/func/TT: 14 pins over; worst _32800_/B 0.3227 ns (at most 0.32)
    fail slew/func/FF: 38 pins over; worst _32800_/B 0.3439 ns (at most 0.32)

Sign-off's power step ran on the lane for the first time (43.63 mW on the
workload at TT), because the locked limits give the register files no
``macro_mw`` entry; it noted that nothing fails under the old ``tool:``
rows, which are gone.

.. list-table::
   :header-rows: 1

   * - figure
     - pme_lane
     - pme_top
     - release 1.0 (signoff-all-5), lane / top
   * - setup at SS
     - +7.8 ps (``u_fetch.end_node[0]`` to ``u_match_fifo.full``)
     - +33.6 ps (a merge leaf to ``events_empty``)
     - +3.3 / +59.4 ps
   * - hold at FF
     - +6.7 ps
     - +5.8 ps (``seg_data[27]`` to the ingress pin register)
     - +7.9 / +7.2 ps
   * - signal slew
     - 14 pins over at TT, 38 at FF
     - none over, worst 268.7 ps at SS
     - none over
   * - power
     - 43.63 mW
     - 9.46 mW
     - not run / 9.38 mW
   * - static drop
     - 0.975% VDD, 0.805% VSS
     - 1.32% VDD, 1.19% VSS
     - 0.88% by the stand-in / 1.18%
   * - testbench rates
     - 5.94 Gb/s a lane sustained, 8.00 peak, worst case 0.5000 byte a cycle
     - (the same bench)
     - 5.87, 7.88, 0.511 on the easier stream
   * - coverage, mutants
     - 100% / 100%; 29 of 30, 16 of 20
     - 99.7% / 99.7%; 27 of 30, 18 of 20
     - the same

The top's goals pass, the locked ``lane_worst_bytes_per_cycle`` at 0.5
among them.  Its drc reads 24,087 M4.W.3 markers at the lane's SRAM tap
landings (the ``tool:`` row).

Project checks
--------------

The checks ran on the lane's ECO-stage database and the closed top.  Scan
shift (2 lane chains of 2,789 and 2,788 flops, 5,577 of 5,577; the top's
chains), four-state reset of both levels' RTL and netlists, Vt mix (lane
8.3%, top 14.9% SLVT), utilization (lane 62.2%, top 5.1%), pin sides and
cell counts (29,104 and 18,281) pass.  Three fail:

* clock skew: the lane spreads 51.1 ps at SS against 50 ps (39.6 ps at FF),
  from 73.9 ps on release 1.0's lane; the top passes with 66.3 ps on its own
  registers and 96.3 ps flat.
* flat timing: shift mode at FF misses hold by 5.0 ps (TNS -15.3 ps) at
  ``g_lane[6].u_lane/contexts[3].u_context.flow[3]`` SI; func at SS and FF
  and shift at SS pass (setup +7.8 ps, hold +22.9 and +6.4 ps in func).  The
  closure stage's list of flat hold endpoints was written on release 1.0's
  layout.
* the lane's drop stand-in (0.98%), which the run's tree still held; it
  agrees with sign-off and is removed after this run.

Change order
------------

The stage kept its limits: 372 cells added, 0 moved, 3 resized and 848
removed, 375 of 18,273 placed cells (2.05%), 8 clock cells of the removed
stage removed and none added, moved or resized, no lane moved.  Sign-off
passes lock, frozen (on the exceptions that the run wrote), slack, clocks,
lvs, routing, bench and coverage, but fails two checks::

    fail registers: 2 of 3591 registers' next states differ from the synthesised netlist:
      u_merge_root_out.head[9], u_merge_root_out.spare[9]
    fail port_buffers: 1 ports meet logic with no buffer or pad between: evt_ready

The stage keeps 36 register inputs whose cones differ from the new netlist
with no new or removed register in them, as differences of synthesis alone,
and leaves them to this check; two of them are real.  Neither is mended in
this run.

Not done
--------

* No run of ``make signoff`` as one command on the current tree.
* The lane's slew at TT and FF after its ECO stage, the flat hold list for
  this layout, and the change order's two failures.
* The integration notes' model arcs were not read from this run's views.
