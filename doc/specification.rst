Dunnage-PME specification
=========================

Dunnage-PME scans packet payload against one Aho-Corasick automaton in eight
identical lanes.  The top takes 64-byte segments from a 128-bit valid/ready
stream, sends each segment to the lane that owns its flow, and merges the
lanes' match events onto one valid/ready output.  The host expands each
event's node into rules, loads the automaton and reads counters over APB, on
a separate clock.  The ports, the bus format, the node word, the registers
and the ordering rules are given in the interface document, and are not
repeated here.

The block is built in ASAP7 at 1.0 GHz as two levels.  The lane
(``pme_lane``) is hardened once and placed ``LANES`` times.  The top
(``pme_top``) holds the lanes, the ingress and steering logic, the broadcast
bus, the merge tree and the APB registers.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cells (estimate)
     - macros in each
     - outline
     - routing
   * - ``pme_lane``
     - ``LANES`` = 8
     - 24,000
     - four ``fakeram_256x128``, two ``fakeregfile_64x64``, one
       ``fakeregfile_128x64``
     - about 108 x 119 um
     - M1 to M6
   * - ``pme_top``
     - 1
     - 16,000 outside the lanes
     - ``LANES`` lanes
     - about 1,100 x 147 um
     - M1 to M7, with M8 and M9 for power

Eight lanes give 8 x 24,000 + 16,000 = 208,000 placed cells and 8 x 7 = 56
SRAMs.  ``LANES`` may drop to 6 after the first synthesis, and only if six
lanes then come nearer 208,000 cells than eight.  With the top at 16,000
cells that needs 8L + 16,000 - 208,000 > 208,000 - (6L + 16,000), that is a
lane of more than about 27,400 cells.  Seven lanes are not used, because the
merge tree and the strip are built from pairs.  Throughput, the supported
flows and the SRAM count scale with ``LANES``, and a six-lane strip is
redrawn at 7.5:1.  The cell counts above are plan figures, and runs/ records
the measured ones with the decision.

Measured, the routed lane has 28,859 cells (run lane-route-3,
``checks/cell_kinds.tcl``): 19,085 logic cells, 5,577 scan flops, 96 clock
gates, 758 clock-tree cells, 1,749 hold buffers, 1,435 repair buffers and 152
tie cells (the same in the rebuilt lane, run lane-route-4).  The routed
top, rebuilt on the lane's current views and after its closure stage and
its repair round, has 20,646 cells (runs top-route-5 and top-repair-1):
9,637 logic cells, 3,593 scan and 28 plain flops, 396 clock-tree cells,
3,394 hold buffers and delay cells, 3,548 repair buffers, 42 ties and the 8
lanes; the closure stage's 2,157 hold delay cells for the extracted clock
tilt are most of its growth over the 17,616 of run top-route-4.  The block
so comes to 8 x 28,859 + 20,646 = 251,518
placed cells.  The lane is over its plan mainly by the match-flag
copy, which synthesis put at 5,000 cells, and by its hold buffers.  Eight
lanes stay, because the rule above compares lanes at synthesis, where the
lane had 26,934 cells, under the 27,400 that would favour six.

Throughput
----------

Each lane runs four contexts through one node fetch pipeline, which takes one
fetch a cycle in strict rotation.  A context therefore gets one fetch every
four cycles, which we call its turn.  Without failure hops a context consumes
one byte a turn.  A context that ends a segment fetches the next one in its
next turn when that segment is staged in time (Flow memory and scheduler), so
a full segment without hops takes 64 turns.  Per lane that gives one byte a
cycle, or 8 Gb/s.  The block peaks at 8 lanes x 8 Gb/s = 64 Gb/s.

A failure hop costs a fetch and consumes no byte.  The depth of the current
node rises by one with each transition, falls by at least one with each hop,
and never goes below zero, so a flow makes no more hops than transitions
counted from its start at the root.  Fetches at most double, and the worst
case is one byte in two cycles averaged over a flow, 4 Gb/s a lane and
32 Gb/s a block.  The block thus gives 32 to 64 Gb/s.  With one failure hop
for each byte a segment takes 128 turns for 64 bytes, which is exactly one
byte in two cycles, so the worst case holds only when the next segment is
staged at every segment end.

These rates need several flows waiting in every lane, because the segments
of one flow are scanned in order by one context at a time.  Four flows keep
the contexts busy, which gives close to one byte a cycle without hops.  The
segment staged as a context ends is always of another flow, however, so the
worst case needs more flows waiting than there are contexts.  The
testbench's worst-case run (test=worst) uses eight flows in every lane, sent
segment by segment, with the rule ``aab`` and every payload byte ``a``, so
that every byte after a flow's first two costs one hop and one transition.  A
single flow runs at one byte every four cycles at best, and a source that
sends packets whole runs the block near that rate.  The interface document
states this as a rule on the source, and the testbench measures both cases
(test=workload and test=packet).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - logic
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - lanes and the top's core logic
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - APB registers and the APB side of the crossing

The two clocks are asynchronous.  The SDC has two modes, ``func`` and
``shift``.  In ``shift`` both ``scan_en`` and ``scan_mode`` are 1 and both
clocks run at 10 ns (100 MHz).

Every flop outside the reset synchronisers is scanned.  Chains stay within one
clock domain, with two in each lane, one in the top's ``clk`` logic and one in
its ``pclk`` logic.  ``SCAN_CHAINS`` is therefore 2 x ``LANES`` + 2, or 18
with eight lanes.  The ``pclk`` chain is the last.  Chain lengths come from
scan insertion and are recorded in runs/.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``pme_clock_gate``
wrapper, and each gate takes ``scan_en`` on its test enable, so that shift
clocks all flops.  The class table in each lane is the main gated group,
since it loads only on CLASS writes.

Clock tree
~~~~~~~~~~

The ``clk`` tree follows the strip.  A root buffer beside the ``clk`` pin
drives a split buffer at the top of the centre channel (between lanes 3 and
4), and the split drives two trunks, one along the middle of each band.  The
channels have rows only near the bands, so the south trunk is fed over the
channel's length from a buffer at its foot.  Each trunk is a balanced binary
tree over the eight lanes.  Its first node stands at the strip's centre, the
next two over the channels between lanes 1 and 2 and between lanes 5 and 6,
the next four over the channels of the pairs, and its eight taps over the
lanes' centres.  With the lane pitch p = 112.4 + 10 = 122.4 um, the spans are
2p = 245 um, p = 122 um and p/2 = 61 um, so every tap sits 3.5p = 428 um of
band from its trunk's first node and behind the same buffers.  The trunks are
balanced by their shape, not by tuning.

The clock nets that drive no register are routed on M6 along the bands and
M7 down the channel, and the tree's estimates use those layers
(``set_wire_rc -clock``).  Every net of the trunk, heads, branches and delay
stages routes under a spacing rule of twice the layers' spacing on M4 to M7
(``TOP_CLOCK_NDR_SPACING``), so that the track beside each trunk wire stays
free of signal wires.  Without it, equal 61 um spans extracted at 6 to 14 fF
and 125 um spans at 12 to 28 fF, by the signal wires beside them, which the
estimates do not see, and the arrivals stepped by 20 to 60 ps between the
strip's halves (runs/top-clock-wires-1.rst); with it, 7 to 12 fF and 13 to
20 fF (runs/top-route-6.rst).  The layers' width tables allow no double
width on M6 and M7.  The router still moves a stretch of a span to M4
or M2 where M6 is busy.  On M6 (11.9 ohm/um, 0.176 fF/um) a 61 um span
driving a BUFx12 adds about 5 ps of wire delay, and on M2 (46 ohm/um) the
same span adds about 19 ps, 14 ps more.  A 122 um span loses 53 ps the same way,
which is why the repeaters stand at most 65 um apart: three on each 2p span
and one on each p span.  A BUFx12 and its span take about 40 ps at SS, so a
north tap is eleven buffers and about 430 ps from the ``clk`` pin at SS
(460 ps at global route).

Each lane's ``clk`` pin hangs on its north tap.  The registers hang below the
taps of their own side, cut at the channel centres: a head buffer beside the
tap, branches of at most 8 leaves within 80 um, and leaves of at most 20
registers within 24 um (width plus height), so that every register sits
exactly three buffers below its tap.  Twenty flop clock pins (0.49 fF each)
and about 80 um of leaf wire load a leaf with about 24 fF, which a BUFx8
drives with a 29 ps transition at TT.  The leaf wire on M2 and M3 adds about
10 ps at the farthest pin, which leaves room under the 60 ps clock slew limit
at TT.  Light leaves
and branches get weaker cells: once placed, each takes the cell that brings
its registers nearest the mean of its side at the worse corner, within a slew
of 65 ps at SS (about 45 ps at TT).

The lanes' registers are clocked at the lane pin plus the lane's own
insertion, which the flow reads from the lane's timing view
(``max_clock_tree_path`` of ``clk``: 189.1 ps at SS and 107.5 ps at FF
today).  Below the tap the top's registers have only their head, branch and
leaf, about 118 ps at SS and 67 ps at FF.  The difference goes into BUFx2
delay stages (about 18 ps at SS and 10 ps at FF each) between every tap and
its head.  The flow picks the count for each side that leaves the smaller
offset at the worse corner on placement estimates: six on the north side and
four on the south.  A lane with a shorter tree needs fewer stages, and one
whose insertion falls below the top's leaf insertion gets its stages in front
of its pin instead.

The balance on estimates is then corrected region by region from the routed,
extracted top (``TOP_CLOCK_POINT_STAGES``): even with the spacing rule the
east half of the north trunk extracts faster than the west, and the top's
registers read about 35 ps later against the lanes than the estimates gave.
``make top-clock-regions`` reads the flat mean arrival of each lane and of
each head's registers as the skew check does, and each lane or head takes
the count of stages that brings it nearest the western lanes' mean (640 ps
at SS): one more at the four eastern lanes' pins, and one to three fewer at
the heads (runs/top-route-6.rst).

The change order's event stage (45 flops) joins the leaves beside the ECO
reserve at the south centre and may add no clock cell.  The south leaves
within 30 um of the reserve are therefore built to at most 15 registers.
There are 24 of them with 277 registers, so up to 203 more flops fit before
any of them reaches 20.

``pclk`` gets the same branches and leaves below a root at its pin, for its
91 registers at the west end.  It is not balanced against ``clk``, which is
asynchronous to it.

The figures below are from the clock-tree stage (placement estimates) and
from global route of the same placement (run top-clock-1).  Spread is the
range of the top's register arrivals; there, the lanes' registers lay within
it.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
   * - register insertion, SS / TT / FF
     - 615 / 456 / 366 ps
     - 629 / 468 / 376 ps
   * - register spread, SS / TT / FF
     - 53 / 40 / 33 ps
     - 58 / 44 / 38 ps
   * - lanes' registers against the top's mean, SS / FF
     - +3 / -1 ps
     - -6 / -7 ps
   * - worst clock slew at a register, TT
     - 44 ps
     - 50 ps
   * - clock buffers, of which delay stages
     - 380, 29
     - 380, 29
   * - clock power at TT
     - 2.9 mW
     - 3.0 mW

The clock power is mostly switching: about 3.9 pF of register pins, wire and
buffer inputs at 0.7 V and 1 GHz give 1.9 mW, and the buffers' internal power
adds 1.1 mW (``report_power`` at TT, default activity).

On sign-off's extraction of the routed, closed top the lanes' registers do
not lie within the top's range: they stand later by about 25 to 28 ps at
every corner (run signoff-all-10, ``make check-clock-skew``, insertion at
the register clock pins with the SDC's derates, flat):

.. list-table::
   :header-rows: 1

   * - registers
     - SS
     - TT
     - FF
   * - the top's own, earliest / mean / latest
     - 602.2 / 636.0 / 670.7 ps
     - 452.1 / 475.5 / 502.8 ps
     - 364.7 / 383.9 / 406.3 ps
   * - the lanes', earliest / mean / latest
     - 627.4 / 663.9 / 696.9 ps
     - 474.9 / 500.5 / 518.9 ps
     - 389.8 / 409.6 / 425.8 ps
   * - the lanes' mean against the top's
     - +27.9 ps
     - +25.0 ps
     - +25.7 ps
   * - spread of all registers
     - 94.6 ps
     - 66.7 ps
     - 61.1 ps

The lane's 500 ps port budgets count from its own mean, so a lane output
reaches the top about 28 ps later at SS than the even split of the cycle
assumes, and a top output reaches a lane as much earlier.  Sign-off's func
slack on those paths (``make check-port-paths``, same run) is +173.1 ps of
setup at SS and +62.5 ps of hold at FF at the lanes' inputs, and +23.0 ps of
hold at FF from a lane output (the read-back data of lane 3 into
``g_readback[1]``); flat timing reads the paths across a lane boundary at
+144.4 ps of setup at SS and +13.7 ps of hold at FF in func.  Sign-off reads
those paths through the lane's timing model, which carries none of the
SDC's derates and one clock-to-output arc for the earliest and latest
path: it states 9.5 to 16.7 ps less hold margin at FF at the lane's inputs
than the lane's own timing needs, and a clock-to-output up to 21.8 ps later
than the earliest (run lane-model-1, ``make check-model-gap``).  Flat
timing is therefore what bounds the paths across a lane boundary.

Resets
------

Each domain has an active-low reset, ``rst_n`` for ``clk`` and ``presetn``
for ``pclk``.  Each reset pin goes through a synchroniser
(``pme_reset_sync``) in each clock domain that uses it.  The pin clears the
synchroniser's first two flops asynchronously.  Two plain flops follow them,
and only the last one's output reaches the logic and the port gates.  A 4-bit
count between the two plain flops, loaded while the first of them is low,
holds the release for eight more cycles.  Each internal reset therefore
asserts on the second edge of its clock after the pin falls, releases on the
12th edge after the pin rises, and lasts at least 10 cycles of its clock,
however short the pulse.  Any clean pulse is taken, and the clock need not
run while the pin is low.  If the clock is stopped, the internal reset takes
effect on the clock's second edge after it restarts.  The logic behind it
resets synchronously, because no ASAP7 scan flop has an asynchronous reset.
An asynchronously asserted reset would reach the D inputs of running flops at
any point in the cycle, so that some flops of a node write or a port
handshake took the reset and others did not.  The synchronisers, the two
flops and the count after them are not scanned, and ``scan_mode`` holds the
internal resets inactive.

The core reset's 10-cycle minimum covers the delay with which the lanes see
it.  They get it through the bus stage, the outer repeater and their own
input register, three cycles later than the top.  No top register that takes
a lane output (events, read-back, credit, ready, idle) therefore leaves reset
while a lane can still offer a value from before the reset.

The core reset has one synchroniser at the north centre, beside the
``rst_n`` pin, which resets the top's core logic and drives the lanes'
``rst_n`` pins, and a second one at the event output stage.  The east end
is about 700 um of wire from the centre, some 0.6 ns, against the 570 ps
that the ``evt_valid`` budget leaves.  In the ECO revision the event output
stage stands at the south centre, about 150 um from the copy beside
``seg_ready``, so that copy gates ``evt_valid`` too and the second one is
removed.  The APB reset has one at the west end.  Each reset also has a
synchroniser in the other domain, listed with the crossings below.

Three outputs are gated by a reset copy beside them, so that none can hand
over a beat, an event or a transfer to logic in reset.  ``seg_ready`` and
``evt_valid`` are the AND of their register and a core reset copy, and fall
on the edge at which the logic behind them enters reset.  ``apb_pready`` is
the AND of its register and the APB reset copy.

.. list-table::
   :header-rows: 1

   * - output
     - register
     - gated by
   * - ``seg_ready``
     - ingress ready
     - core reset, north centre synchroniser
   * - ``evt_valid``
     - output stage valid
     - core reset, output stage synchroniser (ECO: the north centre one)
   * - ``apb_pready``
     - APB side ready
     - APB reset, west end synchroniser

What each reset does alone:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - ``rst_n``
     - Clears the lanes and the top's core logic, CTRL included.  The node
       banks and the class table keep their contents.  ``seg_ready`` and
       ``evt_valid`` fall on the second ``clk`` edge after ``rst_n`` and stay
       low until every lane has swept its flow memory, 128 cycles after
       release.  CTRL.enable reads 0 after a core reset, and the host must
       set it again before the lanes dispatch.  After release the steering
       stage drops beats until one starts a segment
       (``seg_offset[1:0]`` = 0) and counts them in DROPPED_BEATS.  An APB
       transfer that needs the core ends with ``apb_pslverr`` while the core
       is in reset, unless its acknowledge was already on its way
       (Clock-domain crossings), and after release the core side takes no
       request until it has seen the request low.  The NODE_WORD valid bits
       are cleared.
   * - ``presetn``
     - Clears the APB registers and the APB side of the crossing, and
       ``apb_pready`` is low during the reset.  Matching goes on and CTRL
       keeps its value.  A request to the core that is in flight is applied
       whole or not at all, and after release the APB side starts no transfer
       until the core's acknowledge is low.  The core side clears the
       NODE_WORD valid bits.

Clock-domain crossings
----------------------

APB writes and core-register reads cross into ``clk`` by a four-phase
request and acknowledge with held data.  The APB side loads the request data
(address, write data and write flag, about 46 bits), then raises the
request.  The core side sees the request through two flops, takes the data,
does the work and raises the acknowledge with its response held (32 bits of
read data and the error flag, 33 bits).  The APB side sees the acknowledge
through two flops, ends the transfer and drops the request, and the core
side then drops the acknowledge.  The interface document, Registers, bounds
the wait states that this gives.

The held request data has no reset.  A request that the core side still sees
after an APB reset therefore still has its data and is applied whole.  The
response registers have no reset either.  They are loaded before the
acknowledge rises and stay held until the request falls, even across a core
reset.  The APB side learns of a core reset only through its own
synchroniser, whose copy of the reset asserts on the second ``pclk`` edge
after ``rst_n`` falls.  On that edge the APB side still sees the
synchronised acknowledge without the reset and loads ``apb_pready`` and
``apb_pslverr`` from it, and the master samples them on the third edge.  A
transfer whose acknowledge was already on its way therefore still ends OKAY
with its own response up to the third ``pclk`` edge after ``rst_n`` falls;
one still waiting after the second edge ends with ``apb_pslverr`` on the
fourth edge or later.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - request
     - ``pclk`` to ``clk``
     - two-flop synchroniser (``pme_sync``)
   * - acknowledge
     - ``clk`` to ``pclk``
     - two-flop synchroniser
   * - request data, about 46 bits
     - ``pclk`` to ``clk``
     - held from before the request until the acknowledge,
       ``set_max_delay`` 1.0 ns
   * - response data, 33 bits
     - ``clk`` to ``pclk``
     - held from before the acknowledge until the request falls,
       ``set_max_delay`` 1.0 ns
   * - ``rst_n``
     - into ``pclk``
     - reset synchroniser (``pme_reset_sync``) clocked by ``pclk``, makes the
       APB side answer ``apb_pslverr``
   * - ``presetn``
     - into ``clk``
     - reset synchroniser clocked by ``clk``, clears the NODE_WORD valid
       bits

The held data needs only a bounded skew against its request.  Its paths are
therefore limited to one ``clk`` period by ``set_max_delay``, with that reason
written beside it.  ID is held in the ``pclk`` domain and needs no crossing.

Lane
----

Fetch pipeline
~~~~~~~~~~~~~~

A context holds one segment, with its slot, flow slot, byte index, node, the
transition flag and an event waiting for the FIFO.  The four contexts share
one pipeline of four stages, and each context's next-node loop closes in
exactly four cycles.  No stage can be added to the loop, because four
contexts are what sustain a byte a cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - F0
     - The context's address register drives bank select (node bits 9:8) and
       row (bits 7:0), and one bank's ``ce_in`` rises.  The context's byte
       is selected from its current beat register into the byte register.
   * - F1
     - The bank reads (0.218 ns in its view) and the 4:1 bank mux loads the
       node register.  The byte is selected and looked up in the class table.
   * - F2
     - The bitmap bit of the byte's class is tested, the 16-bit masked
       popcount is formed, and the selected prefix count is added to the
       child base.
   * - F3
     - The popcount is added to form the child.  The child, the failure link
       or the root is chosen, the event is decided, and the address register
       is loaded for the context's next turn.

The node word, the child formula and the three cases of a step (transition,
failure hop, root stay) are those of the interface document, Automaton.  For
example, take a node with base 100 and prefix counts 5, 9 and 12.  A byte of
class 37 finds bit 37 set, and bits 32 and 35 are the only set bits below it
in its group of 16.  The next node is 100 + 9 + 2 = 111.

Events and the pending flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A node's match flag is seen only when that node is fetched, which is one turn
after the transition that entered it.  Each fetch therefore decides the event
of the previous step (raised when that step was a transition and the flag is
set) and takes the next step.  The event carries the flow, the offset of the
byte that the transition consumed, and the node.  A node reached by a failure
hop gives no event, because the host expands suffix matches.

The step on a segment's last byte is different, since no later fetch of the
segment would see the node that it enters.  When a segment other than a
flow's last one ends on a transition, the lane looks up that node in its own
copy of the 1,024 match flags in the cycle after F3, and raises the event
with the last byte's offset at once.  The event therefore never waits for
the flow's next segment, which may come late or never, and a reload can't
lose it.  The copy is 1,024 flops in 32 groups behind clock gates, written
by every node write beside the node banks.  The saved entry's transition
flag is then always clear.  The FIFO takes one event a cycle and the lookup
goes first, so a context whose event meets a held lookup gives up its turn,
as it does on a full FIFO.

A flow's last segment (``seg_eof``) still spends one more fetch on its last
node, as before.  A fetch after every segment would give 64 bytes in 65 turns
(8 lanes x 8 Gb/s x 64/65 = 63.0 Gb/s) and 64 bytes in 129 fetches in the
worst case, a rate of 0.496 byte a cycle and under the half byte that is
promised.  The lookup costs no fetch.

Class table and segment buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The class table holds 256 entries of 6 bits in flops (1,536 flops) behind a
clock gate.  A CLASS load beat writes four entries.  The table is read once
a cycle, for the context in F1.

The segment buffer is the two 64x64 macros side by side, one holding the low
8 bytes of each beat and the other the high 8 bytes.  It has 16 slots of four
beats (64 rows of 16 bytes, 1,024 bytes), and row = slot x 4 + beat.  Beats
are written from the bus as they arrive, and a slot is read only once its
segment is complete.  In F0 only the macro that holds the byte is read, at
most once a cycle.  A slot is freed, and its credit returned, when its
context has consumed its last byte.

Flow memory and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow memory (``fakeregfile_128x64``) saves the state of 512 flow slots,
four 16-bit entries a row (row = slot / 4, entry = slot % 4), written under
``wmask_in``.  An entry holds the node in bits 9:0 and the transition flag in
bit 10, which the segment-end lookup leaves clear, and the other bits are
zero.  It is read when a segment is dispatched
and written when a segment ends, and a ``seg_eof`` segment writes the root
with the flag clear.  No row is read in the cycle it is written, and a
restore of another flow in that row waits one cycle.

The scheduler dispatches the oldest complete segment whose flow is neither in
a context nor waiting for its save.  Because the segments of one flow arrive
in order and only one of them runs at a time, they are scanned in order and
their events leave in order.  The picked segment waits in a stage with its
flow's entry, and the stage takes three cycles to refill after a take (pick,
flow-memory read, stage).  A context that ends a segment in its F3 step
takes the segment that is staged at that moment, if there is one, and
fetches it in its next turn, with the first byte taken from the segment
buffer's read data as it lands.  No turn is then lost between two segments.
The staged segment is always of another flow, because the scheduler never
stages a flow that is in a context or whose save is pending.  When nothing
is staged at that moment, the context goes idle and takes a later staged
segment, which costs it at least one turn.  In a cycle in which no context
ends a segment, the staged segment goes to the lowest idle context.
Dispatch runs only while enable is 1 and no sweep runs.

The sweep writes the root into all entries, one row a cycle, for 128 cycles.
It runs after a core reset is released and whenever enable goes from 0 to 1.
The lane's ``ready`` output is low from reset until the sweep after it ends,
and STATUS.sweep is 1 until every lane has ended the sweep that follows a
core reset.

Event FIFO and counters
~~~~~~~~~~~~~~~~~~~~~~~

Each lane has an 8-entry event FIFO of 41 bits (flow slot 9, offset 22,
node 10).  A context whose event finds the FIFO full leaves its fetch slot
idle and tries again at its next turn, so no event is dropped.  The FIFO
drives the lane's event pins through a register.

The lane keeps five 32-bit counters, which wrap.  They are read by a counter
read beat and answered on ``rd_valid`` and ``rd_data``, a path that never
waits on the event path.

.. list-table::
   :header-rows: 1

   * - index
     - counts
   * - 0
     - bytes consumed
   * - 1
     - segments finished
   * - 2
     - events raised
   * - 3
     - failure hops
   * - 4
     - fetch turns lost to the event FIFO, full or taking a segment-end
       event

Loop timing
~~~~~~~~~~~

Each stage must fit one cycle at SS.  The budget is 1,000 ps less 30 ps of
uncertainty, with 5% OCV on cells and nets and 10% on the SRAM, from which
the capturing flop's setup and the clock skew are also taken.

.. list-table::
   :header-rows: 1

   * - stage
     - path
     - delay at SS
     - with derate
     - left of 970 ps
   * - F1
     - bank read 218 ps, bank mux, node register
     - about 450 ps
     - about 460 ps
     - about 510 ps
   * - F2
     - 64:1 bit select, popcount, prefix select, base add
     - about 670 ps
     - about 700 ps
     - about 270 ps
   * - F3
     - popcount add, 3:1 choice, address register
     - about 800 ps
     - about 840 ps
     - about 130 ps

These are the plan's estimates for two adders in F3; as built, the base and
prefix add runs in F2 beside the popcount, which takes one adder out of F3.
F1 counts the bank at 218 x 1.10 = 240 ps plus about 210 ps of mux and wire
at 5%.  These figures are estimates, because the SRAM views are typical
only, and the lane's sign-off in runs/ gives the measured slack.  F0 holds
only the bank decode, the wire to the bank pins and the bank's 50 ps setup.
The bank's 50 ps hold can be covered by clocking the banks slightly ahead of
their address registers instead of adding buffer chains.

Top
---

Ingress and steering
~~~~~~~~~~~~~~~~~~~~

The segment stream is registered at the pins at the north centre and held in
a four-entry input buffer, so up to three beats are taken behind a segment
start that waits for a credit.  ``seg_ready`` comes from a register and is
decided a cycle ahead, so it leaves room for the beat in the pin register and
for the beat that the current ``seg_ready`` can still admit.  The steering
stage sends each beat to lane ``seg_flow % LANES``, slot
``seg_flow / LANES``.  It keeps 16 credits for each lane, takes one at each
segment start and gets it back on the lane's ``credit`` pin.  When the head
beat starts a segment for a lane without credit, the buffer fills and
``seg_ready`` falls.  Beats outside a
segment that do not start one, and whole segments of unsupported flows, are
taken and dropped and counted in DROPPED_BEATS and DROPPED_SEGMENTS.  With
eight lanes every flow ID is supported, so the segment drop is not built (no
supported bit in the buffer, no drop flag, no counter) and DROPPED_SEGMENTS
reads 0.  The stage sends every beat to the open segment's lane and slot
until a beat ends the segment, so a start beat that breaks into an open
segment goes there too, and takes no credit.  The lane's scheduler then
closes the open segment at its last beat and gives the new one a slot of its
own, so the stage's count for that lane runs one credit high.  The count
never exceeds 16, and a credit that would take it past 16 is dropped
(interface document, Segment stream).

Sixteen slots suit the lane.  Four are held by the running contexts, and the
other twelve give the scheduler a choice of waiting flows.  The credit loop
(steering, centre register, repeater, the lane's input register, the lane's
credit register, its return register, the credit counter) takes about six
to eight cycles, under two segments at the full ingress rate of a beat a
cycle, while the lane finishes a segment every 64 cycles on average.

Broadcast bus
~~~~~~~~~~~~~

Beats go to the lanes on one broadcast bus in the north band.  Its fields are
the lane's ``bus_*`` pins:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - ``bus_valid``
     - 1
   * - ``bus_kind``
     - 2
   * - ``bus_lane``
     - 3
   * - ``bus_slot``
     - 9
   * - ``bus_offset``
     - 18
   * - ``bus_last``, ``bus_eof``
     - 2
   * - ``bus_bytes``
     - 4
   * - ``bus_data``
     - 128
   * - total
     - 167

The centre register feeds lanes 2 to 5 directly.  One repeater register on
each side, in the channels between lanes 1 and 2 and between lanes 5 and 6,
feeds the outer two lanes, so each stretch of the band carries one copy of
the bus.  The outer lanes see each beat one cycle later than the inner ones.
That is harmless, because a segment beat or counter read has one target lane
and load beats are sent only while all lanes are idle.  The band also carries
``enable``, each lane's ``credit``, ``ready`` and ``idle``, and on its west
half the core-domain request from the crossing.

The band is 16 um high.  Its horizontal tracks are 16 / 0.048 = 333 on M4
and 16 / 0.064 = 250 on M6, 583 in all, or about 437 at 75% use.  The worst
stretch, west of the centre, carries 167 bus wires, about 47 request wires,
enable and 12 status wires of four lanes, about 227 in all, near half of
what the band offers.

Automaton writes and register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Automaton writes travel the bus as load beats, which all lanes take
whatever their credits.  The steering stage inserts each load beat or counter
read between two beats, and ingress waits a cycle for it.  The core side
stages the four words of a node with a valid bit each.  A NODE_COMMIT sends
the node to all lanes when all four are valid, enable is 0 and STATUS.idle
is 1, and clears the valid bits in any case.  Otherwise it writes nothing
and ends with ``apb_pslverr``.  CLASS follows the same enable and idle rule.
Because each lane sweeps before it dispatches when enable is set again,
matches that span a reload are lost.  STATUS.idle also waits until every
raised event has left on the ``evt_`` port, so no event of the old automaton
can leave after a reload.  A lane's ``idle`` covers its own event FIFO and
segment-end lookup, and the top adds a flag that no merge node or output
stage holds an event.  That flag is sampled at least one edge after the
lanes' ``idle``, so an event can't pass from a lane into the tree between
the two samples unseen.  While ``evt_ready`` is held low, a reload therefore
waits.

Merge tree and event output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events leave each lane at its south edge into a merge tree in the south band.
Each node is a 2:1 round-robin arbiter with a two-entry skid buffer, so no
ready signal runs combinationally along the strip.  The first nodes stand in
the channels between lanes 0 and 1, 2 and 3, 4 and 5, and 6 and 7.  The west
and east nodes stand beside the first nodes in the channels between lanes 2
and 3 and between lanes 4 and 5, and the root stands at the south centre.
An event is 12 + 22 + 10 = 44 bits at the root, plus valid and ready.  With
eight lanes a lane sends only the flow slot, offset and node (41 bits), and
each node adds the input that it took as a new top bit.  The three picks
are then the bits of the lane, the root's the highest, and after the root
they move back under the slot to form ``evt_flow`` = slot x 8 + lane.
Carried from the lane, the lane number would sit as constant bits in the
registers of every node.  With six lanes ``evt_flow`` = slot x 6 + lane is
formed as the event leaves the lane, and the nodes carry all 44 bits.

The root's pick is registered in a skid buffer beside it at the south
centre, and one register stage at the east end drives the event ports, about
500 um away, a wire of about 0.47 ns with repeaters.  Both ends of that wire
are flops, because a first placement with the root's arbitration driving it
directly missed by 59 ps.  ``evt_ready`` loads only the east stage.  At
most one event leaves per cycle, and dense matches back-pressure the lanes
through their FIFOs.

In the ECO revision the port stage is a single register beside the root's
output register at the south centre (``u_event_south``: ``valid`` and
``data[43:0]``, 45 flops).  It takes an event whenever it is empty or its
event leaves in the same cycle, so its ready is not registered, and
``evt_ready`` reaches the root's output register through one gate.  Both
registers stand within about 60 um of the new pins, so the 520 ps that the
``evt_ready`` budget leaves hold that path, and the second entry of a skid
buffer is not needed.

An event passes five registers of the top in both revisions (first node,
half node, root, root output, port stage), so it leaves the pins at the
earliest five cycles after a lane offers it.

The south band is 10 um high, with 208 M4 and 156 M6 tracks, about 273 at
75% use.  Its busiest stretches, under lanes 4 to 6, carry three event
links of 46 wires (for example under lane 5, lane 5 to its first node, the
6 and 7 node to the east node, and the root to the output stage) and the
read-back path of 33, about 170 wires or 62% of what the band offers.

Read-back path
~~~~~~~~~~~~~~

Counter reads return on a separate 32-bit path in the south band to the west
end, where the core side of the crossing takes them.  A lane drives
``rd_data`` to zero when ``rd_valid`` is low, which lets the path OR the
lanes together through its registers.  The top's core registers answer on
the same path.  Only one read is outstanding at a time, and the different
latencies of inner and outer lanes cannot collide.  A stalled event output
never holds up a read.

Floorplan
---------

Lane floorplan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macros
     - size (um)
     - area (um2)
     - place
   * - four ``fakeram_256x128`` (B0 to B3)
     - 16.72 x 84
     - 4 x 1,404.5
     - bank row at the south edge
   * - two ``fakeregfile_64x64``
     - 8.36 x 28
     - 2 x 234.1
     - north edge, over the scheduler
   * - one ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - north edge, over the scheduler

Macro area is 4 x 16.72 x 84 + 2 x 8.36 x 28 + 8.36 x 33.6 = 6,367 um2.  The
bank row is ``[B0 MY][4][B1 MY][about 30][B2 R0][4][B3 R0]``, with widths in
um.  The banks' pins are on their west edge, so B1 and B2 face the fetch
pipeline in the 30 um channel, and B0 and B3 face 4 um gaps from which their
wires cross B1 and B2 on M5 and M6.  The 512 bank outputs are the lane's
densest wiring, and the channel widths are judged at global route.

Utilization is the cell area at synthesis over the core area that the macros
leave, with 52% as the starting figure at an aspect of 1:1.1.  With 3,000 to
3,300 um2 of cells (plan figure) the core would be 6,367 + 3,000 / 0.52 =
12,100 to 6,367 + 3,300 / 0.52 = 12,700 um2, or about 105 x 116 to
107.5 x 118 um.  The macros set a floor, however.  The bank row needs
4 x 16.72 + 4 + 30 + 4 = 104.9 um of width, and a bank over the flow memory
needs 84 + 33.6 = 117.6 um of height.  With about 1.5 um at each side the
core is about 108 x 119 um, which leaves 12,852 - 6,367 = 6,485 um2 for cells
and puts utilization at 46% to 51%.  The lane floorplan script reports the
figure against 52%, and runs/ records it.

The copy of the match flags (review finding R12) brought the cells at
synthesis to about 3,630 um2, and the area now wins over the floor.  The core
is 110.2 x 121.2 um at 52% (die 112.4 x 123.4 um), and the 30 um channel
holds most of the logic, so it is the lane's most crowded region.

The lane's pins are on M5.  Segment and load beats, ``enable``, ``credit``,
``ready``, ``idle``, the clock and the reset are on the north edge
(176 pins).  Events, read-back and scan are on the south edge (81 pins).

Top floorplan
~~~~~~~~~~~~~

The top is a strip with the packet buffer to the north and the rule
post-processor to the south.  The lanes stand in one row with 10 um channels,
under a 16 um band to the north and over a 10 um band to the south.

The strip is 8 x 108 + 7 x 10 + 2 x 75 = 1,084 um long, about 1,100 um with
edge margins, and 16 + 119 + 10 = 145 um high, about 147 um with margins.
That gives 1,100 / 147 = 7.5:1, and the channels stay under the 12 um that
the strip allows.  With the 123.4 um lane of R12 the die is 1,100 x 151.7 um
(7.25:1), and the ends are 64.5 um wide.

The ends of about 75 um follow from the ratio more than from their contents.
The APB registers and the crossing stand at the west end, and the event
output stage at the east end.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins
   * - segment stream, ``seg_ready``, ``clk``, ``rst_n``
     - north, centre
     - 168
   * - events and ``evt_ready``
     - east, or south centre after the change order
     - 46
   * - APB, ``pclk``, ``presetn``
     - west
     - 83
   * - scan
     - south, outside the central 300 um
     - 38

Over a lane the top has only M7, which is vertical.  Every bus along the
strip therefore runs in a band, and M7 over the lanes mainly carries power
down to the lanes' M6 pins.

Power grid
----------

The lane's grid runs from the M1 and M2 rails to M5 and M6 straps (0.12 and
0.288 um wide at a 5.4 um pitch), and the lane's supply pins are its M6
straps.  The top's M8 and M9 straps cover the strip and reach the lanes' M6
pins through M7.  The top's rows in the bands and ends get the same pattern
as the lane up to M6, joined to M7.  The power sources are modelled as a
bump array over the block's M9.

The top's grid: M9 straps 1.6 um wide, one of each net every 21.6 um (the
block's supply pins); M8 straps 1.6 um wide, two of each net 1.04 um apart
every 12.96 um; M7 straps 0.544 um wide, one of each net every 10.8 um, and
one more of each net over a lane's centre where the nearest stands more
than 1 um from it.  The kit's deck caps M8 at 2 um of width, hence the
pairs.  The second M8 strap of each pair and the straps over the lanes'
centres are added on the closed top's routed database (``make
top-grid-straps``, part of the closure stage), since nothing else uses M7
over the lanes' centres there or M8 anywhere.  They answer run
signoff-all-9, in which the top's drop was first judged with the lanes'
own power (43.68 mW each): 3.34% on VDD and 2.77% on VSS.  Sign-off's
check puts a lane's current into the grid at the middle of each of its M6
pin shapes, which fell up to 5.6 um of 0.288 um M6 from the nearest M7
strap of its net, about 10 mV at the worst lanes; and M8 carried most of
the grid's own loss.  With the straps, sign-off reads 1.85% on VDD (13.0 mV, at
lane 5) and 1.62% on VSS (run signoff-all-10).

The SRAMs' supply pins are M4 rails 0.096 um wide, full width, one pair every
1.536 um.  Such a rail has about 5 ohm/um, and a register file draws 7.9 mA
over some twenty rails, so a rail tapped only where a 5.4 um strap happens to
cross it drops several millivolts inside the macro.  Each SRAM therefore gets
M5 straps of its own, 0.216 um wide with one pair every 1.536 um, tapped at
every rail they cross and joined to the M6 straps above.  With taps 1.5 um
apart the drop along a rail is a few tenths of a millivolt.  On the lane's
placed database, with the SRAMs at the figures below and 20 mW of logic spread
evenly, OpenROAD's solver gave 0.47% at worst with these straps against 1.11%
with the shared 5.4 um straps alone, and the worst point moved from the
segment buffer's upper SRAM to the logic beside it.  Sign-off's own figure
with the workload's power is in runs/.

Static IR drop is at most 3% of the supply in all.  The levels' drops add,
and the budget is split as 0.8% in a lane and 2.2% in the top, 5.6 mV and
15.4 mV of 21 mV at the nominal 0.7 V.  A 256x128 SRAM is taken at 4 mW,
which assumes its clock runs every cycle (its Liberty view gives about 2.8 mW
then, and 1.2 mW is added to it at sign-off).  The register files are taken
from their views, about 5.5 mW each for their two clocks, which is more than
the 1.5 mW first assumed.  A lane's macros then draw 4 x 4 + 3 x 5.5 =
32.5 mW, about 46 mA, and the eight lanes 260 mW.  Logic power comes from the
sustained workload (test=workload) at sign-off, and runs/ records it with the
drop.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup
     - SS, 0.63 V, 100 C, every mode
   * - hold
     - SS and FF, every mode
   * - derate
     - 5% OCV on cells and nets, 10% on the SRAMs (typical-only views)
   * - uncertainty
     - 30 ps setup, 8 ps hold, both modes
   * - exceptions
     - ``set_max_delay`` 1.0 ns on the crossing's held data, with its
       reason

The top's port budgets are given as external delay against ``clk`` or
``pclk``.  The change order tightens two of them.

.. list-table::
   :header-rows: 1

   * - ports
     - kind
     - base
     - ECO
     - left inside at SS, base then ECO
   * - ``seg_*`` inputs
     - input
     - 400 ps
     - 500 ps
     - 570, 470 ps
   * - ``seg_ready``
     - output
     - 450 ps
     - 450 ps
     - 520 ps
   * - ``evt_*`` outputs
     - output
     - 400 ps
     - 500 ps
     - 570, 470 ps
   * - ``evt_ready``
     - input
     - 450 ps
     - 450 ps
     - 520 ps
   * - ``apb_*``
     - input and output
     - 4.5 ns (45%)
     - 4.5 ns
     - 5.47 ns

Every segment and event port meets a register beside its pins, so the 470
to 570 ps left inside hold little more than the pin wire and a gate.  The
APB paths have 5.47 ns and are not critical.

A port budget counts from one reference register of its clock, whose late
arrival launches every input and captures every output, and a reference is
no common path with the register at the other end.  With 5% OCV on cells
and nets, about 10% of the insertion therefore goes from every segment and
event port path at SS: about 60 ps with sign-off's reference for ``clk``
at 599.0 ps (``u_ingress.entry[0][152]``, run signoff-all-10).  Between the
bands the two trunks share only the root and the split, so a path from a
register of one band to one of the other loses about 5% of the two
separate clock paths, some 50 ps at SS.  Both costs are inside the slack
that sign-off reads (``make check-port-paths``, run signoff-all-10): the
worst input port path keeps +50.4 ps of setup at SS (``evt_ready`` to
``u_event_east.head[6]``), the worst output port path +193.4 ps, and the
worst endpoint whose worst path runs between the bands +562.8 ps; hold at
FF keeps +12.0 ps at the input ports (``apb_pwdata[2]``) and +24.7 ps
between the bands.

Every lane input but ``clk`` and ``lane_id`` goes to a register beside its
pin, and each lane output comes from a register.  The lane's SDC therefore
gives the top half of the cycle on each side (500 ps of input and output
delay), and the flat timing of the two levels checks the split.

Vt mix
------

SLVT cells may make up at most 32% of the cells at each level.  The loop
budget above does not need SLVT, which is kept for repair of the paths that
fall short.  The measured share is recorded in runs/.

Change order
------------

After the base revision signs off, the change order moves the event ports to
the centre of the south edge and tightens the segment input and event output
budgets to 500 ps.  The lanes and the clock tree stay frozen, and the change
stays in the top.  One register stage beside the new ports, fed by the root,
is added as an RTL patch, and the east stage is removed, since it then
drives nothing.  ``make eco-rtl`` applies the patch to a copy of the RTL
under build/eco, and ``make eco-synth`` synthesizes that copy with the top's
settings and the ECO's SDC.  The change order lets the receiver take one
extra cycle of latency, but because the new stage replaces the east stage,
the event path keeps its number of register stages.

The base is laid out for this change:

* The merge root and its flops stand at the south centre, so clock leaves
  are already there for the new stage.
* The south band keeps free rows at the centre, and no scan pin uses the
  central 300 um of the south edge.
* The core reset copy beside ``seg_ready`` at the north centre is about
  150 um from the new ports and gates the new ``evt_valid``.

The new stage is 45 flops (44 event bits and valid) with their enables and
port buffers, about 100 to 190 cells, against the 3% of the top's cells (480
of 16,000, or 682 of the 22,739 placed in the routed base of top-signoff-2)
that may be added or moved.  Synthesis of the patched RTL gives 197 cells in
the stage's cone (run eco-rtl-1: 45 flops, 44 NAND2, 44 OA21, 46 inverters,
12 buffers and 6 control gates), before port buffers and scan.  Its flops
join the clock leaves of the root's output register and an existing scan
chain.

The removals are the east stage's 91 flops and the event port's reset copy,
with the logic, repeaters, hold buffers and port buffers that then drive
nothing, and the clock buffers left without sinks.  In the routed base these
are 751 cells, 14 of them clock buffers (run eco-rtl-1, ``make eco-removed``
lists them).  They are listed under the ECO's ``[frozen]`` exceptions with
that reason, together with the moved event pins and the clock buffers whose
sinks change.
