Integration notes
=================

Dunnage-PME is delivered as one hard block, ``pme_top``, a strip of
1,100.1 x 151.7 um that holds eight hardened ``pme_lane`` instances.  It sits
between the packet buffer to the north and the rule post-processor to the
south.  Its ports and registers are specified in the interface document, and
its floorplan, clocks and timing targets in the specification.

Hand-off views
--------------

Both revisions are handed over with the same set of views, and the lane's
views come with them.  ``make handoff`` writes them from the routed
databases into ``build/handoff``: ``base`` from the top after its closure
stage (ORFS variant ``closed``), ``eco`` from the change order's database
(variant ``eco``), and ``lane`` from the lane views that both tops were
built with.  ``make handoff-base`` and ``make handoff-eco`` build one
revision each.  Every step stops with a message when an input is missing,
and a last step checks that every segment, event and APB pin of each timing
model has an arc, apart from the three APB inputs that the block ignores.  Nothing under ``build`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - view
     - files
     - notes
   * - database
     - ``pme_top.odb``
     - The routed OpenROAD database of the revision.
   * - GDS
     - ``pme_top.gds``, ``pme_lane.gds``
     - The top's GDS contains the lanes.
   * - LEF abstract
     - ``pme_top.lef``, ``pme_lane.lef``
     - Pins, obstructions over every occupied layer, and the supply pins
       (Power, below).
   * - Liberty
     - ``pme_top_slow.lib``, ``_typ``, ``_fast``, the same for the lane
     - SS, TT and FF in the functional mode (Timing models, below).
   * - netlist
     - ``pme_top.v``, ``pme_lane.v``
     - Verilog after scan insertion and routing.
   * - SPEF
     - ``pme_top.spef``, ``pme_lane.spef``
     - One file serves every corner, since the kit has one set of
       extraction rules.  The base's is sign-off's own extraction of that
       database, and the ECO's is extracted from its database with the same
       rules.
   * - SDC
     - ``pme_top.func.sdc``, ``pme_top.shift.sdc``
     - Written by OpenSTA from the project's SDC on the routed database, so
       every port budget names its reference register and the files need
       nothing else.  The functional file holds ``scan_en`` at 0.  The
       lane's two SDC files are the project's own and source the sign-off
       command's ``sdc.tcl``.
   * - pin list
     - ``pme_top.pins``, ``pme_lane.pins``
     - Port, edge, layer and position along the edge.

Pins
~~~~

The top's pins in the base revision, from its pin list (run handoff-1):

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position along the edge
   * - north
     - segment stream, ``seg_ready``, ``clk``, ``rst_n``
     - 168
     - M5
     - x = 490.1 to 610.0 um
   * - east
     - events, ``evt_ready``
     - 46
     - M4
     - y = 3.9 to 12.8 um
   * - west
     - APB, ``pclk``, ``presetn``
     - 83
     - M4
     - y = 24.0 to 150.9 um
   * - south
     - scan
     - 38
     - M5
     - x = 60.0 to 991.8 um, none in the central 300 um

In the ECO revision the 46 event pins stand on the south edge inside the
central 300 um, and every other pin is where the base has it.  Its own pin
list comes with its views.

The lane's pin order has 176 pins on its north edge and 81 on its south
edge, all on M5.  The top's bands are routed against it, so a lane that is
hardened again must keep it.

Port budgets
~~~~~~~~~~~~

Each budget is an external delay counted from the clock's arrival at one
register inside the block, the one nearest the mean arrival of its clock,
and not from the clock pin.  The written SDC names it with
``-reference_pin``.  In the base these are
``u_registers.node_word[3][19]`` for ``clk`` and ``u_apb.prdata[17]`` for
``pclk``.  The chip's skew between its own registers and that point
therefore comes out of the budget.  Every minimum external delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - kind
     - clock
     - base
     - ECO
   * - ``seg_*``
     - input
     - ``clk``
     - 400 ps
     - 500 ps
   * - ``seg_ready``
     - output
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``evt_*`` but ``evt_ready``
     - output
     - ``clk``
     - 400 ps
     - 500 ps
   * - ``evt_ready``
     - input
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``apb_*``
     - input and output
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_out``, the top's APB chain
     - output
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_out``, the other chains
     - output
     - ``clk``
     - 450 ps
     - 450 ps

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 2 fF.
``rst_n``, ``presetn``, ``scan_en``, ``scan_mode`` and ``scan_in`` have no
clocked budget, and their wires are held to one core period.

Timing models
~~~~~~~~~~~~~

The Liberty models describe the functional mode at each corner, written
from the same parasitics that sign-off reads.  Each corner is written in an
OpenROAD session of its own, because with several corners loaded the fast
model got the slow corner's delays.  Some of the arcs of both revisions
(the hand-off views of run signoff-all-10, written by ``make handoff`` on
the layouts of that run and read by ``flow/top/model_arcs.py``), at the
smallest load and slew of the tables, for the worst pin of each group:

.. list-table::
   :header-rows: 1

   * - arc
     - base SS
     - base FF
     - ECO SS
     - ECO FF
   * - ``clk`` to ``evt_valid``, the latest event output
     - 826.1 ps
     - 479.7 ps
     - 938.5 ps
     - 574.2 ps
   * - ``clk`` to ``seg_ready``
     - 773.1 ps
     - 446.5 ps
     - 807.9 ps
     - 455.9 ps
   * - ``seg_*`` setup, hold
     - -389.0, 440.4 ps
     - -257.9, 288.6 ps
     - -389.0, 440.4 ps
     - -257.9, 288.6 ps
   * - ``evt_ready`` setup, hold
     - -214.4, 426.2 ps
     - -164.3, 285.6 ps
     - -199.8, 378.9 ps
     - -156.5, 251.0 ps
   * - ``pclk`` to ``apb_pready``
     - 359.9 ps
     - 198.0 ps
     - 359.9 ps
     - 198.0 ps

Note the following when these models are used:

* The project's SDC drives ``clk`` and ``pclk`` with the same
  ``BUFx4_ASAP7_75t_R`` as every input, and the models count that driver
  into every clock arc.  In run handoff-2 it moved the arcs by at most 9.1 ps at SS and
  4.0 ps at FF (clock-to-output and hold values larger, setup values
  smaller).  The SDC was left as it is because the base is frozen for the
  change order.
* The clock-tree arcs of ``clk`` (404.2 to 430.1 ps at SS and 248.7 to
  259.5 ps at FF in both revisions, run signoff-all-10) do not give the
  registers' insertion: flat, the top's own registers are clocked at
  602.2 to 670.7 ps at SS and the lanes' at 627.4 to 696.9 ps (same run,
  ``make check-clock-skew``).  Time the ports by their own arcs, which
  carry each port register's latency.
* The models are nominal, with one arc per output.  ``write_timing_model``
  leaves the SDC's derates (0.95 and 1.05 on cells and nets) out of every
  arc, and gives each output one clock-to-output arc, at about its latest
  path without derates.  Against the top timed flat with the derates, as
  sign-off times it (run lane-model-1, ``make check-model-gap-top``, on the
  hand-off views and layout of signoff-all-10), the base revision's model
  states up to 23.1 ps (FF) and 39.0 ps (SS) too little hold margin and up
  to 26.6 and 46.1 ps too little setup margin at the inputs, and at the
  outputs sta's latest arrival comes up to 33.9 ps (FF) and 63.6 ps (SS)
  after the model's arc and its earliest up to 71.2 and 137.5 ps before it
  (2 fF).  The change order's model: up to 25.9 and 43.9 ps of hold, 28.0
  and 48.8 ps of setup, latest arrivals up to 25.9 and 41.5 ps after its
  arcs and earliest up to 107.4 and 163.4 ps before them.  Allow for these
  at the block's pins, and time hold at the outputs from the earliest
  arrivals below or from the netlist and SPEF.  The lane's own model reads
  9.5 to 29.0 ps better at its inputs in the same way (``make
  check-model-gap``); the top's sign-off reads the lanes through it, and
  flat timing bounds those paths.

  .. list-table:: Output arrivals, earliest and latest, flat sta with the derates, 2 fF (lane-model-1)
     :header-rows: 1

     * - outputs
       - base SS
       - base FF
       - ECO SS
       - ECO FF
     * - ``seg_ready``
       - 688.7, 811.4 ps
       - 400.9, 468.0 ps
       - 706.2, 847.9 ps
       - 409.1, 477.9 ps
     * - ``evt_valid``
       - 687.9, 864.5 ps
       - 407.8, 502.2 ps
       - 764.6, 981.6 ps
       - 450.9, 600.9 ps
     * - the other ``evt_*`` outputs
       - 667.7, 865.3 ps
       - 398.1, 500.3 ps
       - 677.2, 930.6 ps
       - 405.4, 523.2 ps
     * - ``apb_pready`` (from ``pclk``)
       - 254.9, 374.0 ps
       - 142.9, 205.9 ps
       - 254.9, 374.0 ps
       - 142.9, 205.9 ps
     * - ``apb_prdata``, ``apb_pslverr``
       - 218.7, 308.5 ps
       - 127.6, 170.6 ps
       - 218.7, 308.5 ps
       - 127.6, 170.6 ps

* ``apb_penable`` and ``apb_paddr[1:0]`` have no arc, because the APB block
  ignores them.  ``scan_en`` has none either, since the functional mode
  holds it at 0.  ``rst_n``, ``presetn``, ``scan_mode`` and ``scan_in``
  have setup arcs only, from their one-period wire bound.  Shift timing
  comes from the netlist, the SPEF and the shift SDC.
* Every lane port but ``clk`` and ``lane_id`` meets a register beside its
  pin, and ``lane_id`` is tied to the lane's index in the top, so no arc of
  the lane's or the top's model passes through an SRAM.  The SRAMs' typical-only
  views enter the models only as loads on the lanes' clock trees.

Figures that rest on the SRAMs' typical-only views are estimates: the
lane's own slack, its power and every drop figure under Power.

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

The clock trees are inside the block, and the Liberty's port arcs include
the insertion delay of each port register.

Each reset pin (``rst_n``, ``presetn``) goes through a synchroniser in each
clock domain that uses it.  Each internal reset asserts on the second edge of
its clock after the pin falls, releases on the 12th edge after the pin rises,
and lasts at least 10 cycles of its clock, however short the pulse.  The
first two flops of each synchroniser are cleared asynchronously, so the block
takes a clean (glitch-free) pulse of any width on either pin, and the clock
need not run while the pin is low.  If the clock is stopped, the internal
reset takes effect on the second edge of the clock after it restarts.

Each reset may be used alone, with the effects given in the interface
document, Resets.  After ``rst_n`` rises ``seg_ready`` stays low for about
150 cycles: 12 until the internal reset releases, 3 more until the lanes
leave reset, their 128-cycle sweep of the flow memories, and a few cycles for
their ``ready`` to reach the port.  It stays low longer if CTRL.enable is set
during the sweep.  Tie ``scan_en`` and ``scan_mode`` to 0 in functional use.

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
segments of several flows waiting.  The block then scans 32 to 64 Gb/s.  A
source that sends each packet whole fills a lane with one flow, stalls the
stream behind it, and runs the block near the single-flow rate of one byte
every four cycles.  The interface document, Throughput and the interleaving
rule, gives the rates for each kind of traffic.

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

A NODE_COMMIT or CLASS write refused with ``apb_pslverr`` wrote nothing.  One
that ends with ``apb_pslverr`` because of a core reset may have been written,
and is written again after the reset.  A failed commit has cleared the staged
words, so all four are written again before the next commit.  Every child
index must stay below 1,024.  Segments that arrive during a reload are
buffered until each lane's 16 slots are full, and matches that span a reload
are lost.  The wait states of core-register transfers are bounded in the
interface document, Registers.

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

The block is fed on its M9 straps, which are its supply pins in the LEF:
51 ``VDD`` and 51 ``VSS`` straps, 1.6 um wide and the full height of the
block, the two rails alternating every 10.8 um.  The lane's supply pins are
its M6 straps, which the top's M7 reaches.  Below the M9 the top has M8
straps in pairs of each net every 12.96 um and M7 straps every 10.8 um, with
one more of each net over a lane's centre where the grid's own falls far
from it (specification, Power grid).  Sign-off models the supply as a
bump array over the block's M9, and the processor's bumps must land on
those straps.

The static drop is at most 3% of the supply, counted from the bumps.  The
drops of the two levels add, so the limit is shared as 0.8% in a lane and
2.2% in the top.  The processor's grid and package come on top of that.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - lane
     - 0.8%
     - 0.595% on VDD (4.16 mV), 0.538% on VSS (3.77 mV) at 43.68 mW
     - signoff-all-8
   * - top, base
     - 2.2%
     - 1.85% on VDD (13.0 mV), 1.62% on VSS (11.3 mV), with the eight
       lanes' 43.68 mW each and 9.40 mW of the top's own cells, ``closed``
       variant after its grid straps
     - signoff-all-10
   * - top, change order
     - 2.2%
     - 1.85% on VDD (13.0 mV), 1.62% on VSS (11.3 mV), with the eight
       lanes' power, built on the strapped closed top
     - signoff-all-10

A 256x128 SRAM is taken at 4 mW and a register file at about
5.5 mW from its view, 32.5 mW for a lane's seven SRAMs and 260 mW for the
eight lanes.  Logic power is measured on the sustained workload at
sign-off, and runs/ records it.

Change order revision
---------------------

The ECO revision moves the event pins (``evt_valid``, ``evt_ready``,
``evt_flow``, ``evt_offset``, ``evt_node``, 46 pins) from the east edge to
the centre of the south edge, inside the central 300 um, which the scan pins
leave free.  Its budgets are given under Port budgets.  The lanes
and the clock tree are the same in both revisions.  Both are delivered because
the post-processor's revised floorplan still awaits approval, so the
processor integrates the revision that matches the floorplan it uses.
