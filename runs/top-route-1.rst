Top clock tree and global route, first pass
============================================

The top was taken from placement run 6 (see the placed-top record) through
scan, the clock tree and global route, with the lane's routed views
(``build/lane/views``, written from the lane's ``6_final.odb``). Timing is the
flow's own: placement parasitics, slow and fast corners in one session, 5% OCV
and the functional SDC read again against the built tree. Detailed routing,
fill, the GDS and the sign-off run were not reached.

Scan
----

The floorplan hook swaps the top's flops for SDFH after the lane row is
placed, and the global placement hook stitches two chains by location, one for
each clock, numbered after the lanes' sixteen::

  [INFO FLW-0913] scan: 3588 flops replaced by SDFH, 4 kept as synchroniser stages, 12 reset synchroniser flops kept
  [INFO FLW-0924] scan: chain 16 has 3507 flops, from u_registers.address\[8\]$_DFFE_PP_ to u_event_east.head\[40\]$_DFFE_PP_
  [INFO FLW-0924] scan: chain 17 has 81 flops, from u_apb.prdata\[5\]$_SDFFE_PN0P_ to u_apb.request_address\[9\]$_DFFE_PP_

Each chain stays in one clock domain, so no lockup latch is needed. The chain
on ``clk`` runs from west to east, so ``scan_in[16]`` now stands west of the
central keep-out and ``scan_out[16]`` east of it. The scan ports are listed
under ``[[inserted]]``. In functional mode ``scan_en`` is 0 by case analysis
at sign-off (``pme_top.scan_off.sdc``). The flow leaves it free and drops only
its 1 ns setup bound, which failed by 138 ps at placement and binds nothing,
so shift paths keep their hold repair.

Clock tree
----------

The lanes' clock pins are held off the net while the tree builder balances
the top's 3,517 ``clk`` registers. The hook then builds the lanes' own
binary tree along the north band (root at the clock port, one buffer for each
half and each pair of lanes) and sets its arrival so that each lane's
registers, at its pin arrival plus the ``max_clock_tree_path`` of the lane's
Liberty, meet the mean of the top's registers::

  [INFO FLW-0976] clock tree: lane halves at 390.6 and 299.1 ps, 4 delay stages
  [INFO FLW-0974] clock tree: lanes +132.8 ps against the registers, 6 delay stages
  [INFO FLW-0974] clock tree: lanes -2.4 ps against the registers, 0 delay stages

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean
     - lane pins
     - lane insertion (Liberty)
     - lane registers against the mean
   * - slow
     - 552.6 ps
     - 388.0 to 391.1 ps
     - 160.5 ps
     - -4.1 to -1.0 ps
   * - fast
     - 357.9 ps
     - 248.0 to 273.6 ps
     - 93.6 ps
     - -16.3 to +9.3 ps

The fast corner keeps 25 ps between the two halves, because the halves were
matched at the slow corner. The top's own registers spread much more than the
lanes: with the platform's clock wire estimate they lie between 555.8 and
911.8 ps at the slow corner (mean 677.9) and between 376.3 and 685.3 ps at the
fast one. ``pclk`` spreads by 13 ps.

Three trials came before this tree:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - stock tree, placement views of the lane
     - The placement view gives the lane's clock pin 1,747 fF (every register
       of the lane behind an ideal clock). Lane pins were reached at up to
       8.8 ns, and 163 delay buffers followed on the registers' side.
   * - stock tree, views of the lane's clock tree
     - Registers 13 buffers deep and 670 ps late, 520 ps of skew. The macro
       tree clustered the lanes by four and clocked the end lanes 190 ps after
       the centre ones.
   * - 120 um between buffers, wider register clusters
     - Registers 5 to 6 deep, mean 499 ps, but the end lanes still 135 ps late,
       and hold repair stopped at 4,631 buffers (RSZ-0060).

The views of the lane's clock tree were written by the lane's own view script
into a scratch folder, first with an ideal clock inside the lane, which left
the lane's latency out of every arc and asked for 300 ps of hold at the top.
None of them serves now: the routed views arrived at 02:08.

Timing after the tree and repair (flow's estimate):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - hold buffers
   * - tree built, before repair
     - -71.0 ps
     - not recorded
     - -109.7 ps
     -
   * - after repair
     - +1.1 ps
     - 0
     - +9.3 ps
     - 3,385

Global route
------------

Placement run 6 removed the horizontal overflow over the lanes (see the
placed-top record). What stays is vertical: eight nets between long-wire
repeaters placed straight below and above a lane cross it on M3, where the
lane leaves no capacity, while M7 carries almost nothing in the whole die.

The cause is the lane abstract's M6 obstruction. The global router gives M7
no capacity wherever the layer below it is obstructed by a macro. With M3 and
M5 closed everywhere, the router still found a capacity of 0 on M7 over every
lane, and the top's M7 straps made no difference. With the same placement read
against a copy of the abstract without its M6 obstruction, the router's M7
resources rose from 955,079 to 2,709,665 and the M7 overflow fell from 5,568
to 459::

  M7   955079   87472   9.16%   1 / 7 / 5568    (abstract as written)
  M7  2709665   88673   3.27%   0 / 3 / 459     (no M6 obstruction)

That copy is a probe only: the lane routes on M6, so its abstract must keep
the obstruction, and the top's detailed router must see it. With its full 30
rip-up passes (the placement probe had cut them to five), the router takes the
eight nets through the channels instead, and nothing is left over the lanes.
What stays is horizontal, in the south band, at the merge leaves of lanes 2
and 3 and of lanes 4 and 5 and at the root, among the read-back stages::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  M2       1662141   289798     17.44%    2 / 0 / 35
  M3       1922713    83009      4.32%    0 / 0 /  0
  M4       1584558   282923     17.86%    2 / 0 / 27
  M5       1445858    31095      2.15%    0 / 0 /  0
  M6       1080889   127089     11.76%    1 / 0 /  9
  M7        955079      902      0.09%    0 / 0 /  0
  [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - global route
     - overflowing gcells over the lanes
     - in the south band
     - total overflow
     - M7 usage
   * - placement run 2, 5 passes
     - 428
     - 1
     - 429
     - 66
   * - placement run 6, 5 passes
     - 1,712
     - 16
     - 1,730
     - 13
   * - placement run 6 after the tree, 30 passes
     - 0
     - 49
     - 71
     - 902
   * - the same, horizontal layers at 0.15
     - 0
     - 0
     - 0
     - 633

The platform reduces every routing layer by 0.25. The second pass keeps 0.25
on the vertical layers and gives the horizontal layers 0.15, set again in the
global route stage's hook (the floorplan stores the router's settings). It
routes with no overflow in ten rip-up passes::

  M2   1908911   300994   15.77%   0 / 0 / 0
  M4   1766772   265267   15.01%   0 / 0 / 0
  M6   1223909   130685   10.68%   0 / 0 / 0
  M7    955079      633    0.07%   0 / 0 / 0
  [INFO GRT-0018] Total wirelength: 498455 um

With global-route parasitics, setup opened at -60.0 ps (TNS -2,899 ps, the
read-back registers of lanes 1 and 2) before the stage's own repair. The lane's
routed view gives ``rd_data`` 253 to 300 ps after its clock pin at the slow
corner, 160 ps of it the lane's own tree. When this record was written the
repair had reached -37.3 ps (TNS -680 ps) after 110 passes and was still
running, so ``5_1_grt.odb`` and the stage's final figures were not yet
written, and detailed routing was not started.

Not run or not checked
----------------------

Detailed routing, fill, the GDS, ``make top-final`` and the sign-off run were
not reached, so there is no DRC count, no routed timing, no IR figure and no
routed picture. The flow's timing after the tree is an estimate from placement
parasitics with the clock wires on M5, and with the platform's clock wire
estimate the top's own registers spread by 356 ps at the slow corner, which
the routed extraction has to settle. The port-skew rule of sign-off (registers
on port paths near the mean) was not checked. The bump array for the drop
check is written in the sign-off configuration, but the drop was not
computed.

Global route with repair
------------------------

The global-route stage was run again from the clock-tree database, with the
layer adjustments of ``fastroute.tcl`` and the flow's timing repair
(``repair_timing -setup_margin 0 -hold_margin 10``), on CPUs 8 to 11 with 4
threads. It took 27.7 minutes and ended with no overflow on any layer::

    Total          9223242        797726            8.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 498455 um
    [INFO RSZ-0094] Found 219 endpoints with setup violations.
        final | ... |   -0.011 |   -14066.0 | ... | u_registers.response_rdata\[12\]$_SDFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 465 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 751 hold buffers.

Repair took setup from -37.3 ps (the read-back registers, stuck there for
most of the repair) to -11 ps on one endpoint, the core-side register
read-back, and met hold with its 10 ps margin. The cells rose from 17,496 to
18,321. The path itself was not read further, nor how much the spread of the
top's own clock arrivals (about 350 ps by the clock-wire estimate) adds to it.
Detailed routing was started from this database because the miss is 1.1% of
the period and the route has no overflow.

Detailed route, first attempt
-----------------------------

Detailed routing was started from the global-route database at 03:55 on CPUs
8 to 11 with 4 threads. Its first pass took about 60 minutes and ended with
10,590 violations; the second pass was at 4,772 violations at 60% after
another 30 minutes, when this record was written::

    [INFO DRT-0199]   Number of violations = 10590.
        Completing 60% with 4772 violations.

So the top has no routed database, GDS, IR figure or sign-off run yet. Where
the violations lie was not read.
