Dunnage-PME interface
=====================

Dunnage-PME takes a stream of 64-byte payload segments, scans each one
against an Aho-Corasick automaton in the lane that owns its flow, and reports
every match as an event of flow, byte offset and node.  The host loads the
automaton and reads counters over APB.  This document gives what is seen at
the ports of ``pme_top`` and of the hardened lane ``pme_lane``, fully enough to
verify the design from it.  All ports are active high unless their name ends
in ``_n``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, asynchronous, taken through a synchroniser on both edges
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, asynchronous, taken through a synchroniser on both edges
   * - ``seg_valid``
     - in
     - clk
     - a beat is offered
   * - ``seg_ready``
     - out
     - clk
     - the beat is taken when ``seg_valid`` and ``seg_ready`` are both high
   * - ``seg_data[127:0]``
     - in
     - clk
     - 16 payload bytes; byte ``i`` is ``seg_data[8*i+7:8*i]`` and comes
       first in the flow for ``i`` = 0
   * - ``seg_flow[11:0]``
     - in
     - clk
     - flow ID
   * - ``seg_offset[17:0]``
     - in
     - clk
     - flow offset of the beat's first byte in 16-byte units
   * - ``seg_last``
     - in
     - clk
     - last beat of a segment
   * - ``seg_eof``
     - in
     - clk
     - the segment is the last of its flow; read on the ``seg_last`` beat
   * - ``seg_bytes[3:0]``
     - in
     - clk
     - valid bytes of the ``seg_last`` beat minus one, read only with
       ``seg_eof``
   * - ``evt_valid``
     - out
     - clk
     - an event is offered
   * - ``evt_ready``
     - in
     - clk
     - the event is taken when ``evt_valid`` and ``evt_ready`` are both high
   * - ``evt_flow[11:0]``
     - out
     - clk
     - flow ID of the match
   * - ``evt_offset[21:0]``
     - out
     - clk
     - byte offset in the flow of the byte that entered the node
   * - ``evt_node[9:0]``
     - out
     - clk
     - matching node, which the host expands into rules
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB (AMBA 3) control
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - read data, valid with ``apb_pready`` on a read
   * - ``apb_pready``
     - out
     - pclk
     - transfer ends
   * - ``apb_pslverr``
     - out
     - pclk
     - transfer ends with an error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - static
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - static
     - test mode; holds the internal resets inactive; 0 in functional mode
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - clk, pclk
     - scan chain inputs
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - clk, pclk
     - scan chain outputs

``pme_top`` has the parameter ``LANES`` (8, or 6), and ``SCAN_CHAINS`` is
``2 * LANES + 2``: two chains in each lane, one in the top's ``clk`` logic
and one in its ``pclk`` logic, the last one.

Segment stream
--------------

A segment is up to four beats of 16 bytes of one flow.  ``seg_offset`` names
each beat's place in the flow, so a segment starts on a beat with
``seg_offset[1:0]`` equal to 0, its beats follow in order with no other beat
between them, and ``seg_last`` marks the last one.  The beat with
``seg_offset[1:0]`` equal to 3 ends a segment whether or not ``seg_last`` is
set.  Only a flow's last segment (``seg_eof``) may be short; its length is 16
bytes for each beat before the last plus ``seg_bytes + 1``.  The segments of
one flow must be sent in flow order and at consecutive offsets, every one but
the last 64 bytes long.

A flow belongs to lane ``seg_flow % LANES`` and to slot ``seg_flow / LANES``
of that lane.  The supported flows are 0 to ``512 * LANES - 1``; with
``LANES`` = 8 every 12-bit ID is valid.  A segment of an unsupported flow is
taken, dropped and counted in DROPPED_SEGMENTS.

A beat that arrives outside a segment and does not start one
(``seg_offset[1:0]`` not 0) is taken, dropped and counted in DROPPED_BEATS.
After a core reset this drops the rest of a segment that was cut by the
reset, so scanning resumes at the next segment start.

A beat that starts a segment while another segment is still open breaks the
rules above, and the block takes it as follows.  The open segment ends after
the beats already taken, all 16 bytes of each counting as payload, and it is
not the flow's last.  The new beat begins another segment of the open
segment's flow, whatever its own ``seg_flow``.  That segment takes its offset
from this beat, runs to the next beat that ends a segment, and is scanned
after the open one, from the state that the open one left.  Its events carry
the open segment's flow ID and the offsets of its own beats, and nothing is
counted in DROPPED_BEATS.  For example, if flow 16 sends a beat at offset 0
without ``seg_last`` and the next beat names flow 5 at offset 40, flow 16
gets a 16-byte segment at offset 0 and another segment at offset 40.  If the
open segment's flow is unsupported, the new segment is dropped with it and is
not counted again in DROPPED_SEGMENTS.

The top takes no credit for such a segment, although it fills a slot in the
lane, so each one leaves the top counting one free slot too many for that
lane.  While an extra credit stands, a segment sent to that lane when all 16
of its slots are in use is taken and lost whole, with no events and no count,
and the loss uses the extra credit up.  The top counts at most 16 free slots
for a lane and drops a credit that would take the count past 16, since only
an extra credit can.  An extra credit is therefore also lost once all of the
lane's slots are free again, and a core reset clears every extra credit.  If
the lane has no free slot when the start beat arrives, the new segment is
lost in the same way at once and leaves no extra credit.

``seg_ready`` comes straight from a register.  It is low while the input
buffer is full, which happens when the head beat starts a segment for a lane
that has no free segment slot (each lane holds 16), and, while beats are
arriving, for one cycle for each automaton write or counter read that the top
sends to the lanes.

Throughput and the interleaving rule
------------------------------------

Each lane scans four segments at once, one per context, taking one node
fetch a cycle in strict rotation, and the segments of one flow are scanned
in order and one at a time.  The rates therefore depend on the source
interleaving flows segment by segment:

.. list-table::
   :header-rows: 1

   * - traffic
     - rate per lane at 1.0 GHz
   * - at least four flows waiting in every lane, no failure hops
     - close to one byte a cycle (8 Gb/s)
   * - eight flows waiting in every lane, sent segment by segment, worst
       case
     - one byte in two cycles (4 Gb/s)
   * - a single flow
     - at most one byte in four cycles (2 Gb/s)
   * - packets sent whole, one flow after another
     - one flow fills a lane's 16 slots and stalls the stream; the block
       then runs near the single-flow rate

A failure hop costs a fetch without consuming a byte, and there is at most
one for each consumed byte.  The last segment of a flow costs one more fetch
when its last byte entered a node by a transition.  A context that ends a
segment fetches the next one in its next turn only if a segment of another
flow is already staged, and otherwise loses at least one turn.  The worst
case therefore needs more flows waiting than there are contexts.

Events
------

An event is raised when a context enters a node by a transition and that
node's match flag is set.  ``evt_offset`` is the flow offset of the byte that
was consumed by the transition.  A node reached by a failure hop gives no
event, because the host expands each node into every rule that ends there,
suffixes included.  Events of one flow leave in flow order.  Events of
different flows leave in no defined order.  At most one event leaves per
cycle; when ``evt_ready`` is low the lanes' event FIFOs fill and the
contexts that have an event to write wait, so no event is lost.

Between a lane and the pins an event passes five registers of the top: the
first merge node, the half node, the root, the root's output register and
the port stage.  It therefore leaves at the earliest five ``clk`` cycles
after the lane offers it, and later when the tree holds other events.  The
receiver must not rely on a fixed latency.

Automaton
---------

The automaton has 1,024 nodes; node 0 is the root.  A node word is 128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - transition bitmap, one bit per byte class
   * - 73:64
     - child base
   * - 83:74
     - failure link
   * - 84
     - match flag
   * - 90:85
     - set bits of the bitmap below bit 16
   * - 96:91
     - set bits of the bitmap below bit 32
   * - 102:97
     - set bits of the bitmap below bit 48
   * - 127:103
     - zero

Each byte value maps to one of 64 classes through the class table.  From node
``n`` with byte class ``c``:

- bitmap bit ``c`` set: the next node is ``base + prefix(c / 16) +
  popcount(bitmap[16 * (c / 16) + 15 : 16 * (c / 16)] below bit c % 16)``,
  where ``prefix(0)`` is 0 and ``prefix(1..3)`` are the three counts above.
  The byte is consumed, and the step is a transition.
- bit clear, ``n`` is not the root: the next node is the failure link and
  the byte is kept (a failure hop).
- bit clear at the root: the byte is consumed and the context stays at the
  root.

The children of a node therefore stand at consecutive indices from the base,
in class order.  The host must keep every child index below 1,024.

Each flow's state, its node and whether the last step was a transition, is
saved at the end of every segment and restored at the start of the next one.
A flow's last segment saves the root.  A flow seen for the first time after
a reset or a reload starts at the root.

Registers
---------

Addresses are byte addresses on ``apb_paddr``.  ID is held in the ``pclk``
domain and answers at once.  Every other register is held in the core domain
and is reached by a request across the crossing, so its transfers have wait
states, at most 8 with the clocks above.  The first transfer after an APB
reset also waits for the core's acknowledge to fall.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - address
     - register
     - access
     - fields
   * - 0x000
     - ID
     - R
     - [31:16] 0x504D, [15:8] revision 0x01, [3:0] LANES
   * - 0x004
     - CTRL
     - RW
     - [0] enable, reset 0 by ``rst_n``
   * - 0x008
     - STATUS
     - R
     - [0] idle: the core has seen enable at 0, no context is busy in any
       lane, no save is pending, no sweep runs and every raised event has
       left on the ``evt_`` port; [1] sweep: a lane has not yet ended its
       sweep after a core reset
   * - 0x010 to 0x01C
     - NODE_WORD0 to NODE_WORD3
     - W
     - word ``k`` gives node bits ``32k+31:32k``; each write stages its
       word and sets its valid bit
   * - 0x020
     - NODE_COMMIT
     - W
     - [9:0] node index; writes the staged node to every lane
   * - 0x024
     - CLASS
     - W
     - [29:24] group ``g``, [23:18], [17:12], [11:6], [5:0] the classes of
       bytes ``4g+3``, ``4g+2``, ``4g+1``, ``4g``; writes them in every lane
   * - 0x040
     - DROPPED_BEATS
     - R
     - beats dropped outside a segment, 32 bits, wraps
   * - 0x044
     - DROPPED_SEGMENTS
     - R
     - segments of unsupported flows, 32 bits, wraps
   * - 0x100 + 0x20 * lane + 4 * k
     - LANE_COUNTER
     - R
     - counter ``k`` of lane ``lane``, 32 bits, wraps: 0 bytes consumed, 1
       segments finished, 2 events raised, 3 failure hops, 4 fetch turns lost
       to a full event FIFO

Other addresses, the write-only registers when read, lanes at or above
``LANES`` and counter indices 5 to 7 read as 0 with OKAY.  Writes to
read-only or unused addresses are ignored with OKAY.  All of these, and ID,
are answered on the APB side without wait states, even while the core is in
reset.

Automaton writes (NODE_COMMIT and CLASS) are made only while the automaton
is not in use.  Such a write ends with ``apb_pslverr`` and writes nothing
unless the core has seen CTRL.enable at 0 and STATUS.idle is 1.  A
NODE_COMMIT also ends with ``apb_pslverr`` and writes nothing unless all four
NODE_WORD valid bits are set.  Every NODE_COMMIT clears the four valid bits,
refused or not, and so do a core reset and an APB reset.

STATUS.idle reads 1 only once every event raised under the old automaton has
left the block, so no event names a node of the old automaton after the
reload starts.  While the receiver holds ``evt_ready`` low, idle stays 0 and
the reload waits.

A reload therefore runs: clear CTRL.enable, read STATUS until idle is 1,
write the nodes and classes, set CTRL.enable.  When enable goes from 0 to 1
every lane sweeps its flow memory to the root (128 cycles) before it
dispatches, so matches that span a reload are lost.  Segments that arrive
while enable is 0 are buffered until the lanes' 16 slots are full, and then
``seg_ready`` falls.

Resets
------

Each reset pin (``rst_n``, ``presetn``) goes through a synchroniser in each
clock domain that uses it.  Each internal reset asserts on the second edge of
its clock after the pin falls, releases on the 12th edge after the pin rises,
and lasts at least 10 cycles of its clock, however short the pulse.  The
first two flops of each synchroniser are cleared asynchronously, so the block
takes a clean (glitch-free) pulse of any width on either pin, and the clock
need not run while the pin is low.  If the clock is stopped, the internal
reset takes effect on the second edge of the clock after it restarts.

A core reset alone (``rst_n``) clears the lanes and the top's core logic,
CTRL included.  CTRL.enable is held in the core domain, is cleared by
``rst_n`` only and reads 0 after a core reset, and the host must set it again
before the lanes dispatch.  The node banks and the class table keep their
contents.  ``seg_ready`` and ``evt_valid`` fall on the edge at which the
logic behind them enters reset, and stay low until every lane has swept its
flow memory (128 cycles after release).  If CTRL.enable is set during that
sweep, the lanes start it again, and ``seg_ready`` stays low until it ends.
A transfer taken on an earlier edge is taken by logic that is not yet in
reset.  After release the steering stage drops beats until one starts a
segment.  A core-register transfer that is in flight, or starts, while the
core is in reset ends with ``apb_pslverr``, and it may or may not have been
applied.  A transfer that the core finished before its reset may still end
OKAY, with its own response, up to the third ``pclk`` edge after ``rst_n``
falls.  The APB side's copy of the core reset follows the rule above in
``pclk``, so it lasts at least 10 ``pclk`` cycles, and an access in flight
then ends.  After release the core side takes no request until it has seen
the request low.

An APB reset alone (``presetn``) clears the APB side of the crossing and the
NODE_WORD valid bits.  ``apb_pready`` falls on the second ``pclk`` edge
after ``presetn`` and stays low during the reset.  Matching goes on, and CTRL keeps its value.  A request to the core
that is in flight is applied whole or not at all, and the core raises no
acknowledge for a request that fell before it finished.  After release the
APB side starts no transfer until the core's acknowledge is low.

At power-up both resets must be asserted together, so that each side of the
crossing starts from a known state; a reset of one domain alone assumes the
other domain has been reset before.

In test mode (``scan_mode`` = 1) both internal resets are held inactive.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - node or class write against a fetch
     - cannot meet: automaton writes are refused unless every lane is idle
       and enable is 0
   * - flow-memory save against restore
     - a flow is never restored while it is in a context or its save is
       pending, and no row is read in the cycle it is written; a restore of
       another flow in that row waits one cycle
   * - two saves in one cycle
     - cannot meet: one context reaches its last fetch per cycle
   * - load beats against segment beats
     - bus order; the steering stage sends an automaton write or counter
       read between two beats, and the input stream waits a cycle for it
   * - counter read against increment
     - the read returns the value before that cycle's increment; the
       increment is kept
   * - events of two lanes at a merge node
     - round robin; the order between flows is free
   * - segment write against a context's read of the same slot
     - cannot meet: a slot is read only once its segment is complete
   * - a transfer against a core reset
     - ends with ``apb_pslverr``, applied or not, or with OKAY and its own
       response if the core finished it before its reset (Resets)
   * - a transfer against an APB reset
     - applied whole or not at all; no response is seen
   * - NODE_WORD writes against a reset of either domain
     - the staged words are invalid; the next NODE_COMMIT fails
   * - a segment start against an open segment
     - the open segment ends, and the start begins another segment of its
       flow without a credit (Segment stream)

Revisions
---------

The block is delivered in two revisions, the base and the ECO, because the
rule post-processor's revised floorplan still awaits approval.  They have
the same ports, register map and behaviour at the ports, and differ in where
the event pins stand and in two port budgets.  Budgets are external delays
against ``clk`` or ``pclk``, counted from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - base
     - ECO
   * - ``evt_valid``, ``evt_ready``, ``evt_flow``, ``evt_offset``,
       ``evt_node`` (46 pins)
     - east short edge
     - south long edge, centre
   * - segment inputs (``seg_valid``, ``seg_data`` and the other ``seg_``
       inputs), input delay
     - 400 ps
     - 500 ps
   * - ``seg_ready``, output delay
     - 450 ps
     - 450 ps
   * - ``evt_valid``, ``evt_flow``, ``evt_offset``, ``evt_node``, output
       delay
     - 400 ps
     - 500 ps
   * - ``evt_ready``, input delay
     - 450 ps
     - 450 ps
   * - APB, input and output delay
     - 45% of the ``pclk`` period
     - 45% of the ``pclk`` period
   * - registers between a lane and the event pins
     - five
     - five

The change order allows the ECO revision one more cycle on the event path.
The ECO uses none of it, since its port stage at the south centre takes the
place of the base's stage at the east end, so the receiver sees the same
minimum latency in both.  In the ECO, ``evt_valid`` is gated by the same
core reset copy as ``seg_ready``, and both still fall on the second ``clk``
edge after ``rst_n`` falls.

Lane partition ports
--------------------

``pme_lane`` is hardened once and placed ``LANES`` times.  The top drives
its broadcast bus and ties ``lane_id``.  Bus, credit and status pins are on
the north edge; event, read-back and scan pins on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - core reset, already synchronised to ``clk``; synchronous in the lane
   * - ``lane_id[2:0]``
     - in
     - this lane's index, tied by the top
   * - ``enable``
     - in
     - CTRL.enable in the core domain
   * - ``bus_valid``
     - in
     - a bus beat is present this cycle
   * - ``bus_kind[1:0]``
     - in
     - 0 segment beat, 1 node write, 2 class write, 3 counter read
   * - ``bus_lane[2:0]``
     - in
     - target lane of a segment beat or counter read
   * - ``bus_slot[8:0]``
     - in
     - flow slot of a segment beat (``seg_flow / LANES``)
   * - ``bus_offset[17:0]``
     - in
     - segment beat: ``seg_offset``; node write: [9:0] node index; class
       write: [5:0] group; counter read: [2:0] counter index
   * - ``bus_last``, ``bus_eof``, ``bus_bytes[3:0]``
     - in
     - ``seg_last``, ``seg_eof`` and ``seg_bytes`` of a segment beat
   * - ``bus_data[127:0]``
     - in
     - segment beat: payload; node write: node word; class write: [23:0]
       four classes as in CLASS
   * - ``credit``
     - out
     - one cycle high for each segment slot freed, which happens once the
       slot's last beat has been read out to its context
   * - ``ready``
     - out
     - low from reset until the flow-memory sweep after it has ended
   * - ``idle``
     - out
     - enable low, no context busy, no save pending, no sweep running, and
       the event FIFO and segment-end lookup empty
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - event handshake
   * - ``evt_slot[8:0]``
     - out
     - flow slot of the event; the top adds the lane to form the flow ID
   * - ``evt_offset[21:0]``, ``evt_node[9:0]``
     - out
     - as at the top
   * - ``rd_valid``
     - out
     - one cycle high with the counter that a counter read asked for
   * - ``rd_data[31:0]``
     - out
     - counter value, 0 when ``rd_valid`` is low
   * - ``scan_en``
     - in
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - the lane's two scan chains

Every lane takes node and class writes.  A segment beat or counter read is
taken by the lane whose ``lane_id`` equals ``bus_lane``.  The top counts 16
credits for each lane, takes one at each segment start, and gets it back
with ``credit``, so a lane always has a free slot for a segment that
arrives.  A counter read is answered with ``rd_valid`` two cycles after its bus
beat, and no second read is sent to any lane before the answer.  The top
ignores the lanes' ``ready`` and ``credit`` for 16 cycles after a core reset,
so that nothing left from before the reset is counted.

The lane registers ``rst_n`` once more, so its reset acts from the edge after
the first one that samples ``rst_n`` low to the edge after the first one that
samples it high.  A bus beat is ignored when ``rst_n`` is low at the edge that
takes it or at the edge before, and a counter read ignored in this way is
never answered.  The exception is a node or class write taken at the first
edge with ``rst_n`` low, which is still made.  The counters read 0 after the
reset.  The top never sends a beat this close to a reset.
