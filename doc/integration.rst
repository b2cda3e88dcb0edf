Integration notes
=================

Dunnage-PME is delivered as one hard block, ``pme_top``, a strip of about
1,100 x 147 um that holds eight hardened ``pme_lane`` instances.  It sits
between the packet buffer to the north and the rule post-processor to the
south.  Its ports and registers are specified in the interface document, and
its floorplan, clocks and timing targets in the specification.

Hand-off views
--------------

The Makefile builds all of these views from a clean checkout, for the base
revision and for the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - view
     - levels
     - notes
   * - GDS
     - lane, top
     - The top's GDS contains the lanes.
   * - LEF abstract
     - lane, top
     - Pins, blockages and supply pins, the top's on M9.
   * - Liberty
     - lane, top
     - SS (0.63 V, 100 C) and FF.  Arcs through the SRAMs rest on their
       typical-only views with a 10% derate, so they are estimates.
   * - netlist
     - lane, top
     - Verilog after scan insertion and routing.
   * - SPEF
     - lane, top
     - Extracted from the final layout, one file for each corner.
   * - SDC
     - top
     - One file for each mode, ``func`` and ``shift``.
   * - pin order
     - lane
     - Edge, layer and order of the lane's pins, which the top's bands are
       routed against.  A lane that is hardened again must keep it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - provide
     - pin
   * - ``clk``
     - 1.0 GHz, 100 MHz in shift
     - north edge, centre
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - west edge
   * - ``rst_n``
     - active low, asynchronous
     - north edge, centre
   * - ``presetn``
     - active low, asynchronous
     - west edge

The clock trees are inside the block, and the Liberty gives their insertion
delay.  Either reset may be asserted at any time without a clock and must be
free of glitches.  Each is released through a synchroniser inside the block,
and each may be used alone, with the effects given in the interface
document, Resets.  After ``rst_n`` is released ``seg_ready`` stays low for
about 130 cycles while the lanes sweep their flow memories.  Tie
``scan_en`` and ``scan_mode`` to 0 in functional use.

The node banks and the class table are not cleared by any reset.  After
power-up the host must load the automaton before it sets CTRL.enable, which
resets to 0.

Segment source
--------------

The supported flow IDs are 0 to 512 x ``LANES`` - 1, which with eight lanes
is every 12-bit ID.  The segments of a flow are sent in order at consecutive
offsets, 64 bytes long except the flow's last, and the beats of a segment
follow one another with no other beat between them.

The source must interleave flows segment by segment, so that each lane has
segments of at least four flows waiting.  The block then scans 32 to
64 Gb/s.  A source that sends each packet whole fills a lane with one flow,
stalls the stream behind it, and runs the block near the single-flow rate of
one byte every four cycles.  The interface document, Throughput and the
interleaving rule, gives the rates for each kind of traffic.

A segment cut by a core reset is dropped, so the source can simply go on
with its next segment after the reset.

Event receiver
--------------

Events leave on ``evt_valid``, ``evt_ready``, ``evt_flow``, ``evt_offset``
and ``evt_node``.  An event passes the lane's FIFO and five registers of
the top (first merge node, half node, root, the root's output register and
the output stage), so it reaches the ports some cycles after the byte that
raised it, and later when the FIFOs hold events.  The receiver must not rely on a fixed latency, since
only the order of each flow's events is defined.  The minimum latency has not
been measured yet, and runs/ will record it.

The receiver may hold ``evt_ready`` low for as long as it needs.  No event is
lost, and the lanes slow down once their FIFOs are full.  The change order
allows the ECO revision one cycle more on this path, and the receiver must
accept it.  The ECO's patch replaces the east stage with a stage beside
the new pins, so the count of registers stays five.

Loading the automaton
---------------------

The automaton may be written only while the lanes are idle.  A reload runs
as follows:

1. Write 0 to CTRL (0x004).
2. Read STATUS (0x008) until bit 0 (idle) is 1.
3. For each node, write NODE_WORD0 to NODE_WORD3 (0x010 to 0x01C), then
   NODE_COMMIT (0x020) with the node index.
4. For each group of four bytes, write CLASS (0x024).
5. Write 1 to CTRL.  Each lane sweeps its flow memory for 128 cycles before
   it takes up scanning.

A NODE_COMMIT or CLASS write that ends with ``apb_pslverr`` wrote nothing.
A failed commit has cleared the staged words, so all four are written again
before the next commit.  Every child index must stay below 1,024.  Segments
that arrive during a reload are buffered until each lane's 16 slots are
full, and matches that span a reload are lost.  Core-register transfers take
about 4 to 8 ``pclk`` cycles of wait states.

Scan
----

The block has ``SCAN_CHAINS`` = 2 x ``LANES`` + 2 chains, 18 with eight
lanes.  Each lane has two, the top's ``clk`` logic one, and its ``pclk``
logic the last.  Their pins are on the south edge, outside the central
300 um.  For shift, set ``scan_mode`` and ``scan_en`` to 1 and run ``clk``
and ``pclk`` at 100 MHz.  ``scan_mode`` holds the internal resets inactive.
Chain lengths come with the netlist from scan insertion.

Power
-----

The block is fed on its M9 straps.  Sign-off models the supply as a bump
array over the block's M9, and the processor's bumps must land on those
straps.  The static drop inside the block stays within 3% of the supply
counted from the bumps, 0.8% in a lane and 2.2% in the top, and the
processor's grid and package come on top of that.  The SRAMs are assumed
to draw 4 mW for each of the 32 256x128 macros and 1.5 mW for each of
the 24 others, 164 mW in all.  Logic power is measured on the sustained
workload at sign-off, and runs/ records it.

Change order revision
---------------------

The ECO revision moves the event pins (``evt_valid``, ``evt_ready``,
``evt_flow``, ``evt_offset``, ``evt_node``, 46 pins) from the east edge to
the centre of the south edge, inside the central 300 um, which the scan pins
leave free.  Its budgets are 500 ps for the segment inputs and the event
outputs, and the other ports and budgets are those of the base.  The lanes
and the clock tree are the same in both revisions.  Both are delivered because
the post-processor's revised floorplan still awaits approval, so the
processor integrates the revision that matches the floorplan it uses.
