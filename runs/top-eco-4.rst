Change order on the repaired closed top, routed and signed off whole (top-eco-4)
================================================================================

The change order's stage (``make top-eco``: ``eco/netlist.tcl``,
``eco/eco.tcl``, then ``make top-eco-route``) on the repaired closed top of
runs/top-repair-1.rst, with the parasitics of that database's whole
sign-off run (``build/top/signoff``, runs/top-signoff-5.rst), as ORFS
variant ``eco``, five threads on CPUs 8 to 12, stage of commit 260f4d6.
The ECO netlist is the one of top-eco-3 (``make eco-synth``, patch
unchanged).

Changes to the stage, each from a miss of run top-eco-3:

- **Port buffers.**  Every event output that the change leaves driven by
  logic gets a buffer of the base's port-buffer master (BUFx2_ASAP7_75t_L)
  at its pin; the port keeps its net and the driver moves to a new one.
  The east stage's port buffers go with the stage, so all 45 event outputs
  take one.  (A first try moved the port itself to a new net by odb, which
  the timer did not see: the event outputs had no paths.)
- **Leaves by strength.**  A leaf takes new registers up to 15 sinks on a
  BUFx2, 18 on a BUFx3 and the plan's 20 on anything stronger (R17), at most
  8 new on one leaf.  On top-eco-3 the nearest seven BUFx2 leaves took 6
  flops each and read 79.3 ps of clock slew at TT.
- **evt_ready.**  After the hold cells on the port's net, a path that misses
  setup has its first gate moved back along that chain as far as hold
  allows, and setup is repaired again with the delay cells held.  The gate
  behind ``evt_ready`` (``eco__18621_``) feeds both the setup-critical
  merge-root output stage and 92 hold-critical loads: moved back past all
  four cells on a trial it left 92 hold misses, which took 253 cells, so
  the hold bound keeps it in place, and the second setup repair (sizing
  along the path) closes it.

From the stage's log::

    eco: base: 20638 placed cells, limit for added or moved cells 619
    eco: netlist: 45 new registers, 95 removed, 138 endpoints to rebuild
    eco: reuse: 57 nets of the rebuilt cones taken from the database by simulation
    eco: 294 cells copied from the netlist, 45 of them registers
    eco: 766 cells swept
    eco: clock leaves within 20 ps of the nearby median arrival at SS, 737.5 ps: 47
      (14 leaves take the 45 flops: seven BUFx2 leaves 1 each to 15 sinks,
       six BUFx8 leaves 6 or 7 each to 20, one BUFx2 leaf 1 to 6)
    eco: scan: 45 flops join the chain of scan_in[16] (clk) after 540.9, 5.8 um
    eco: hold: evt_ready delayed by 4 cells, 10.1 ps
    eco: setup: eco__18621_/A1 (-59.5 ps from evt_ready) moved back 0 of 4 delay cells
    eco: hold: 8 delay cells
    eco: cells: 358 added, 0 moved, 4 resized, 861 removed
    eco: clock tree: 10 cells removed, 0 moved or resized, 0 added
    eco: lanes moved: 0
    eco: added or moved: 362 of 20638 placed cells (1.75%), limit 619

Interfaces in the stage's own sessions (ps; before: sign-off parasitics of
the base; after the route: its written and read extraction):

.. list-table::
   :header-rows: 1

   * - interface
     - base
     - after the edits
     - after repair (global route)
     - routed
   * - event outputs, setup SS / hold FF
     - +192.2 / +69.0
     - -393.1 / +64.3
     - +16.3 / +64.3
     - +69.0 / +68.0
   * - evt_ready, setup SS / hold FF
     - +57.1 / +6.1
     - -165.0 / -13.5
     - +1.7 / +7.8
     - +27.8 / +31.0
   * - segment inputs, setup SS / hold FF
     - +139.6 / +20.5
     - +104.7 / +26.4
     - +104.7 / +26.4
     - +144.5 / +14.1
   * - whole top, setup SS / hold FF
     - +22.8 / +6.1
     - -393.1 / -53.4
     - -51.1 / -53.4
     - +27.8 / +7.9

At global route the whole top reads -51.1 ps on ``events_empty`` (from
``g_leaf[0]`` at the west end, a path that the change leaves as it was,
read with placement estimates on the nets whose loads moved) and -53.4 ps
of hold on ``g_readback[0].u_readback.data[2]``, as on top-eco-3; both are
gone once routed.  The route: 547 nets changed, detailed route 945 s with
five threads, 0 violations.

Sign-off
--------

``signoff run signoff/pme_top_eco.toml --record -j 5 --out
build/top/signoff-eco``, with the ``[frozen]`` list generated again for
this base (``make eco-frozen``: 861 cells removed, 45 registers added, one
pin reordered).  See the verdict below.

The run took 1 h 49 min on five cores beside the base's runs.  Verdict::

    SIGNOFF FAIL pme_top-eco (not signed off): 27 passed; failed: gatesim, drc, levels;
    not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-eco-3 (sign-off's timing checks only)
     - this run
   * - setup at SS
     - -54.5 ps (``evt_ready``)
     - +29.2 ps (``evt_ready`` into ``u_merge_root_out.head_valid``)
   * - event outputs, setup at SS (500 ps budget)
     - passed
     - +67.6 ps (``evt_valid``)
   * - hold at FF
     - +4.2 ps
     - +7.9 ps (a scan link inside the new stage)
   * - clock slew at TT, port skew at SS
     - 79.3 ps on 120 pins (fail), -
     - 55.4 ps, no pin over 60; 32.0 ps
   * - port buffers
     - ``evt_valid`` without one (fail)
     - every port buffered
   * - power, workload at TT; static IR drop
     - not run
     - 9.27 mW (clock 2.94 mW); 1.41% on VDD, 1.15% on VSS
   * - change size (sign-off's ``eco_changed_pct``)
     - -
     - 1.78% of 20,135 placed cells (goal at most 3%); 358 added, 4
       resized, 0 moved, 861 removed; 1,422 nets rerouted

Passed: lock, design, size, structure, frozen (ports, clock tree,
placement, pins, pin order and outline unchanged but for the listed
exceptions, and every exception matches a change), lvs, placement,
crossings, grid, electrical, parasitics, corners, slack (33 of 33), equiv,
macros, rtl, power, exceptions, clocks, constrained, sdc, bench (16 tests),
coverage (99.7% of lines and branches of the patched RTL), routing, ir,
mutants (27 of 30, 18 of 20 in control) and goals (die area, throughput,
``eco_changed_pct``).

Failed:

- ``gatesim``, 12 of 24: every test on the synthesised ECO netlist failed
  from the first random start (``seed1``) with an event at 1.000 ns, the
  first clock edge, before the core had entered reset; the routed netlist
  passed all twelve.  The interface description (Resets) leaves a transfer
  on an edge before the logic enters reset to logic that is not yet in
  reset, so the bench now judges no event before the core first enters
  reset (commit e09d82d); the base's netlists had passed by the chance of
  their random starts.  Bench, coverage, mutants and gatesim ran again
  with that bench; see below.
- ``drc`` (24,497 M4.W.3 markers, the same lane SRAM tap landings as the
  base) and ``levels`` (no passing lane run): the pending rows for this
  configuration were added after the run had started, so they read as
  failures here; they carry the base's reasons.

Project checks (``make eco-checks``, CPU 7)::

    18 chains, lengths 2789 2788 ... 2788 3467 80, 48163 of 48163 scan flops
    SCAN PASS
    func   slow  setup WNS      3.3 ps    hold WNS     15.5 ps
    func   fast  setup WNS    200.0 ps    hold WNS      4.3 ps
    shift  fast  hold  across a lane boundary      3.7 ps at g_lane[1].u_lane/u_scheduler.slots[8].flow[4]$_DFFE_PP_/SI
    FLAT PASS: timing at slow fast
    XRESET PASS: pme_top (build/eco/rtl)
    XRESET PASS: pme_top (netlist, lane as RTL)
    PINS PASS: every pin on its side, every lane R0

The chain of ``scan_in[16]`` holds 3,467 flops: 3,513 less the east stage's
91, plus the new stage's 45.

Whole run again, with the bench of e09d82d and this configuration's
pending rows (``signoff run signoff/pme_top_eco.toml --record -j 9 --out
build/top/signoff-eco``, CPUs 0 to 11, configuration of commit c70c82c,
1 h 6 min)::

    PASS  gatesim      24 of 24 items passed, 2399 s
    PASS  mutants      2 of 2 items passed, 3236 s
    OPEN  drc          3 of 4 items passed, 3455 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN pme_top-eco (not signed off): 28 passed; open: drc, levels;
    not applicable: antenna, rebuilt, faults, record

Every other check passes as in the first run, with the same figures (setup
+29.2 ps, hold +7.9 ps, clock slew 55.4 ps at TT, port skew 32.0 ps, 9.27
mW, 1.41% drop, ``eco_changed_pct`` 1.78%, 24,497 drc markers, coverage
99.7%, mutants 27 of 30 and 18 of 20 with the base's survivors).  The
change order is not signed off: drc and levels stay open on the base's
``tool:`` and lane rows.
