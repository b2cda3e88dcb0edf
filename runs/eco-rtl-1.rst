ECO RTL, constraints and synthesis
==================================

The change order's RTL patch replaces the east event stage, a two-entry skid
buffer 500 um from the root, with a single register (``u_event_south``,
45 flops) beside the root's output register at the south centre, and
removes the event port's reset copy.  ``evt_valid`` is now gated by the
reset copy beside ``seg_ready``.  We applied the patch with ``make eco-rtl``
and synthesized the copy with ``make eco-synth`` (ORFS synthesis with the
top's settings, the lane as its slow view, two cores on CPUs 8 to 14).  The
base RTL was synthesized the same way for the comparison, and gave a
netlist identical to the one behind the routed base.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - top cells at synthesis
     - 14,413
     - 13,616
   * - registers of the top
     - 3,446
     - 3,400
   * - event port stage, flops
     - 91 (``u_event_east``)
     - 45 (``u_event_south``)
   * - event port stage, cone
     - 545 cells
     - 197 cells
   * - base cells the ECO leaves without a load
     -
     - 751 (``make eco-removed``)

The ECO stage's cone is its 45 flops, 44 NAND2 and 44 OA21 (the load
enables), 46 inverters, 12 buffers and 6 gates of valid and ready.  ABC maps
the whole top again, so cells outside the stage differ from the base
netlist too (fewer SLVT gates), which accounts for most of the 797 cells
fewer.  Only register names carry over.  The 751 removed cells of the
routed base are the two stages' flops, 626 gates, repeaters, hold and port
buffers, and 14 clock buffers that then drive no sink.

Sign-off runs on the ECO configuration:

- ``signoff run signoff/pme_top_eco.toml --early build/eco/pme_top_eco.synth.v``
  ends SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.
- ``--only lock,design,bench`` ends SIGNOFF PARTIAL with all three passing
  (bench 16 of 16 items, 41 s of runs).  The bench is unchanged.  Its event
  counts and rates equal the base's (46.959 Gb/s sustained, 63.017 Gb/s
  peak), and the back-pressure run counts 206,786 stalled fetch turns
  against 208,971 on the base, because the new stage refills in the cycle
  its event leaves.

The locked top limits bind ``seg_*`` and ``evt_*`` in func at the base's
400 ps ahead of any entry in the ECO's configuration.  An early run with the
segment inputs at 450 ps in func passed, and one at 350 ps failed with::

    fail input_delay/func: seg_bytes[0], seg_bytes[1], seg_bytes[2] and 162 more:
    [0, 0.35] ns as written at SS (min at most 0, max at least 0.4)

So in func the ECO's 500 ps budgets stand in its SDC alone.  In shift no
locked entry exists, and the same test at 450 ps failed against the ECO's
0.5 ns, as it should.

Not run yet: the routed ECO database (another stage writes it), and with it
frozen, timing and the layout checks; coverage and mutants of the patched
RTL; the four-state reset check on the ECO RTL.
