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
lanes). Both bands route: the north band is clear, and the south band has one gcell one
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

Clock tree, timing repair, detailed routing and the grid's drop were not run.
Hold is before repair. The placed database of run 2 was kept aside; the
flow's work area holds run 3 until the next ``make top-place``. The lane's
typical view (``pme_lane_typ.lib``) was not yet written, so the sign-off early
run on the real views stopped at the typical corner; with a typical view
written by the lane's own view script it gave SIGNOFF PARTIAL.
