Top placement with the real lane views
======================================

The top was resynthesised with the two bus repeaters kept apart (design review
R8) and placed around eight copies of the lane's abstract, with the lane's
slow and fast timing views. Timing is at placement with ideal clocks and
placement parasitics: setup at SS with the lane's slow view, hold at FF with
its fast view, 5% OCV on cells and nets and 30 ps of setup uncertainty, as the
functional SDC sets them. No timing repair runs at this stage, only
``repair_design``.

Synthesis gives 14,121 cells in the top (358 in each repeater). The lane's
abstract is 110.916 x 121.770 um, larger than the 108 x 118.8 um outline of
the first floorplan, so the die grew from 147.15 to 150.12 um in height to keep
a 16.2 um north band (1,100 x 150 um, 7.3:1)::

  [INFO FLW-0904] Lane 110.92 x 121.77 um, row 957.33 um wide at (71.388, 11.070);
                  north band 16.20 um, south band 9.99 um, ends 70.31 um

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - failing endpoints
     - hold WNS (ps)
     - cells (top)
   * - 1: register guides, wide end guides
     - global placement; legalisation failed (DPL-0036)
     - -113.7
     - -643
     - 17
     - -5.2
     - 14,121 before buffering
   * - 2: narrow end guides, east stage cone, scan_en pin
     - detailed placement
     - -58.9
     - -1,163
     - 44
     - -5.2
     - 16,206
   * - 3: east stage cone limited to gates that read the stage
     - detailed placement
     - -191.9
     - -12,805
     - 197
     - -5.1
     - not counted
   * - 4: register at the root's output (``u_merge_root_out``), guides of run 2
     - detailed placement
     - -54.7
     - -91.6
     - 2
     - -5.3
     - 15,953
   * - 5: run 4 with scan flops and chains 16 and 17, no rows in the channels
     - detailed placement
     - -61.0
     - -94.0
     - 2
     - +0.5
     - 16,208 before the tree
   * - 6: run 5 with rows kept in the channels within 15 um of each band
     - detailed placement
     - +18.3
     - 0
     - 0
     - 0.0
     - 16,208 before the tree

The hold figures are the input registers of the segment port before any hold
repair, with ideal clocks.

Global placement
----------------

The earlier note that the guide regions slowed global placement was not
borne out. The regions converged within 240 iterations. What never settled
was routability-driven placement::

  [INFO GPL-0040] Routability iteration: 8
  [INFO GPL-0042] Number of overflowed tiles: 319464 (62.97%)

The lanes are 66% of the core, and their M1 to M6 obstructions count as
overflow in the placer's estimate, so the inflation was repeated without end.
``GPL_ROUTABILITY_DRIVEN`` is now 0, and congestion is judged at global route.
Global placement then takes about 2.5 minutes.

Legalisation
------------

Run 1 stopped in detailed placement::

  Total Placement Failures:        308
  [ERROR DPL-0036] Detailed placement failed.

All 308 were cells outside any guide (port buffers of the APB and event
ports, and wire buffers) that stood inside the east and west end guides. Those
guides covered the whole of each end, and the detailed placer keeps other
cells out of a guide and moves a cell at most 27 um, so nothing could leave.
Both end guides are now 30 um wide, centred in their ends.

Worst paths
-----------

Run 1: ``u_event_east.ready`` to ``u_event_east.spare_valid``, -113.7 ps.
Synthesis maps the east stage's push (the root's ``head_a_valid |
head_b_valid`` and the stage's own ``ready``) into one AOI21, and the placer
puts it at the root next to two of its inputs. The ready then runs 500 um
west and the push 500 um back east to the 73 loads it enables::

  u_event_east.ready$_SDFF_PN0_/QN   106.3
  _16467_/Y (AOI21x1, at the root)   368.5
  place6827/Y (BUFx10, fanout 73)    691.0
  u_event_east.spare_valid/D        1058.9   slack -113.7

The guides named only registers, because synthesis keeps module names on
registers alone. The east guide now also takes the gates that feed only the
east stage. In run 2 this also pulled the root's output multiplexer to the east
end, so the root's grant (two gates after its registers) crossed the strip to
44 loads, and the head registers failed by up to 58.9 ps::

  u_merge_root.u_skid_b.head_valid/QN      91.9
  _16473_/Y (OA21x2, grant at the root)   212.5
  place6566/Y (BUFx5, fanout 44, east)    640.8
  u_event_east.head[40]/D                1006.1   slack -58.9

Run 3 took only gates that also read one of the east stage's own cells, so
that the multiplexer stayed at the root. It was worse. The root's own load
path failed instead, because the east stage's registered ready drives the
root's pop, which selects the load of its 44 head registers::

  u_event_east.ready$_SDFF_PN0_/QN          74.4
  _16512_/A (INVx1, at the root)           536.0
  _22317_/Y (AO21x1, fanout 11)            757.7
  place6595/Y (BUFx6f, fanout 34)          817.9
  u_merge_root.u_skid_b.head[8]/D         1134.7   slack -191.9

The scripts are back at the rule of run 2, the best placement reached. Both
failing paths of runs 2 and 3 are the same structure: one end of the 500 um
root-to-east wire has a register, and the other end has two to four gates of
multiplexer select with 44 loads. Timing repair after the clock tree may
recover the 59 ps of run 2, and the design review's estimate of this wire
(0.47 ns) leaves no more margin than that. If repair does not close it, the
RTL fix is a register at the root's output (out_data and out_valid), so that
neither select crosses the wire.

Run 4 has the RTL fix: the root's pick is registered at the south centre in
``u_merge_root_out``, so the east stage's ready and the root's grant no longer
cross the strip in one cycle. No path of the merge tree fails. Two endpoints
remain, both in the core-side register read-back, 4.7 ps beyond the -50 ps
that we allow at placement::

  u_registers.address[9]$_DFFE_PP_/QN       60.0
  place6036/Y (BUFx6f, fanout 25)          755.5
  _17617_/Y (OAI22x1, 15.5 fF, slew 277)   879.9
  u_registers.response_rdata[21]/D         998.0   slack -54.7

The OAI22x1 drives a long wire with a 277 ps slew, which the placement's
``repair_design`` leaves alone. This is a sizing repair for the timing repair
after the clock tree, not a structural fault.

Run 6 is the placement that the tree and routing start from. Its setup meets
at placement, with the root-to-east handshake placed so that the shared gate
stays at the root.

Run 5 adds the top's scan (3,588 flops swapped for SDFH after floorplan, a
3,507-flop chain on ``clk`` and an 81-flop chain on ``pclk``) and takes the
rows out of the channels between lanes (see Congestion). Its setup figure
leaves out ``scan_en``, which is 0 in functional mode: its 1 ns bound to the
3,588 scan enables failed by up to 137.8 ps and binds nothing, since shift runs
at 10 ns. The flow keeps its hold. The read-back path of run 4 now meets, and
the worst path is the handshake between ``u_merge_root_out`` and the east
stage again, in a new form::

  u_merge_root_out.head_valid/QN            83.3
  _16857_/Y (NOR2x2, east end)             447.7
  wire8666/Y (BUFx16f, back to the root)   819.9
  u_merge_root_out.spare_valid/D           991.2   slack -61.0

Both ends of the 500 um wire are now registers, so each of the two handshake
signals need cross it only once. Synthesis computes the transfer (valid and the
east stage's registered ready) in one gate that both ends read, though, and the
placer puts it at the east end. A copy of that gate at each end removes the
return trip. Timing repair after the tree can clone the gate; if it does not,
we duplicate it in the netlist before placement.

``scan_en`` to lane 7 missed its one-period bound by 23 ps in run 1, since the
pin stood at the west end of the south edge. ``scan_en`` and ``scan_mode`` now
stand just west of the central keep-out, and the path has 50.8 ps to spare.

No path runs combinationally across the strip. The one remaining cause that
the RTL could remove is the root-to-east stage above.

Congestion
----------

Global route of the placed strip (run 2), with the router's extra passes cut
to five::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  M2       1649727   286809     17.39%    1 /  0 /   1
  M3       1895193    76352      4.03%    0 /  1 / 214
  M4       1582073   253289     16.01%    0 /  0 /   0
  M5       1426178    21662      1.52%    0 /  1 / 214
  M6       1080238   107653      9.97%    0 /  0 /   0
  M7        952039       66      0.01%    0 /  0 /   0

  [INFO FLW-0934] south 1.08 to 11.07 um: 1 overflowing gcells, overflow 1
  [INFO FLW-0934] north 132.84 to 149.04 um: 0 overflowing gcells, overflow 0
  [INFO FLW-0934] lanes 11.07 to 132.84 um: 428 overflowing gcells, overflow 428

Run 3 gave the same picture (no overflow in either band, 955 gcells over the
lanes). Its markers are all horizontal: five nets (``net6637``, ``net8326``,
``_01670_`` and two more) run at mid-height across up to three lanes, 191
gcells each, with a capacity of 0. Their cells stood in the channels between
the lanes, 611 of them between the bands, where a cell reaches another channel
or an end only through a band, because over a lane the horizontal layers are
the lane's and M7 is vertical.

Run 5 took every row out of the channels. The horizontal overflow over the
lanes went, but the cells that had stood there crowded the south band at the
merge leaves (253 overflowing gcells, overflow 567). Run 6 keeps the rows
within 15 um of each band and cuts the rest (339 rows keep only their ends),
which leaves 16 gcells over in the south band.

The vertical overflow of run 2 stays in both runs: eight nets, each between
two of ``repair_design``'s long-wire repeaters placed straight below and
above a lane, cross the lane on M3 with a capacity of 0 (1,498 on M3 and 214
on M5 in run 6) while M7 carries 13 units in the whole die. A probe with M3
and M5 closed everywhere sent 87,000 units to M7 and still found a capacity
of 0 on M7 over every lane, and removing the top's M7 straps changed nothing.
So the global router gives M7 no capacity over the lanes, although the lane's
abstract obstructs only M1 to M6. Read against a copy of the abstract without
its M6 obstruction, the same placement got M7 over the lanes (the router's M7
resources rose from 955,079 to 2,709,665), so the router closes the layer above
a macro's obstruction. With its full 30 rip-up passes after the clock tree, the
router took these nets through the channels instead (M3 and M5 overflow 0),
as recorded in the first routing record. Both bands route: the north band is clear, and the south band has one gcell one
track over (capacity 20, usage 21, at x = 685 um). The 428 overflowing gcells
lie over the lanes, on M3 and M5 where the lanes leave no capacity, and come
from a few nets that cross a lane from band to band while M7, the only layer
left over the lanes, carries almost nothing. That is open: the next step is to
find why the router does not climb to M7 for them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
   * - die
     - 1,100.088 x 150.12 um
   * - standard cells of the top
     - 16,206 (3,513 registers, 1,504 SLVT, 9.3%), 2,290 um2
   * - taps and end caps
     - 11,404, 333 um2
   * - rows of the top (bands, ends, channels)
     - 50,448 um2
   * - utilization of the top's rows
     - 4.5% (5.2% with taps)

Not run or not checked
----------------------

Runs 5 and 6 were placed with the lane's placement views; the routed views,
whose abstract is the same file, arrived after placement, and the clock tree
onwards use them.

Hold at placement is before repair. The placed databases of runs 4, 5 and 6
are kept under ``build/top-place-run4`` to ``build/top-place-run6``, and the
flow's work area holds run 6. The sign-off early run on the clock-tree database
of run 6, with the routed lane views, gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing.
