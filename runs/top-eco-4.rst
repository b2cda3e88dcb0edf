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
