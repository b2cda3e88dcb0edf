The lane's drop, the change order's scan-enable slew and flat hold at the lanes' scan inputs (signoff-all-8)
============================================================================================================

Run signoff-all-7 left three misses: the lane's static drop (0.898% of VDD
against 0.8%), signal slew at SS on 16 scan enables of the change order's
new flops (323.5 ps against 320), and flat hold in shift mode at FF at the
lanes' first scan flops (-4.5 ps).  This run mends each at its cause on the
databases of signoff-all-7 (``/var/cache/dunnage-pme/build-s7``, the same
machine: 15 CPUs, 47 GB, signoff 1.6d): the lane from its routed database
through its ECO stage, the top from its routed trunk through its closure
stage, and the change order from the new closed top.  The lane's floorplan
to its route, the top's placement, tree and route, and the change order's
netlist are signoff-all-7's.  The steps were run by hand with the commands
of ``flow/signoff.sh``; this is not a one-command run.

Steps
-----

Times are UTC on 2026-12-24::

    lane-eco              07:27  08:21  first start on 99a235b: the legaliser put both
                                        moved SRAM clock buffers back where they stood;
                                        stopped by hand in its second pass
    lane-eco              08:29  09:01  on 17f4c42's stage (window under the strap):
                                        pass 1 setup -20.1 ps (evt_ready), pass 2 setup
                                        +6.78 ps, hold -1.21 ps at FF (lower
                                        segment-buffer SRAM's write data)
    lane-eco pass 3       09:40  10:11  six delay cells on that write data (5 ps margin);
                                        stopped on hold +0.000153 ps, counted as a miss
    lane-eco tail         10:25  10:28  pass 3's database taken as the mended stage takes
                                        it (negative slack only); stubs, report, GDS, views
    lane-signoff          10:34         (see below)
    top-closure           10:34  11:04  on the new lane views; 22 delay cells for flat hold
    top-closed-rc         11:04  11:05
    top-signoff           11:05         (see below)
    eco-build             11:05
    lane-signoff          10:34  12:07  SIGNOFF PASS, 28 passed
    top-signoff           11:05  13:58  SIGNOFF FAIL: levels failed, drc open (tool row)
    eco-build             11:05  12:07  the change order on the new closed top
    eco-frozen            12:07  12:07  [frozen] exceptions written again
    eco-signoff           12:07  13:37  SIGNOFF FAIL: levels failed, drc open (tool row)
    levels, both tops     14:15  14:16  --only levels with the lane's report named: PASS

The lane's drop
---------------

The worst node of signoff-all-7 was the buffer of the upper segment-buffer
SRAM's clock pin (``sram_clock_buffer_5``, 27 uW, several times any other
cell in its row), at the east end of the row fragment beside that SRAM,
4.6 um from the nearest VDD strap: the SRAM halo takes the strap of the
fragment's east side away, so the fragment is fed from the west alone.  The
lane's ECO stage now moves the two segment-buffer SRAMs' clock buffers under
the nearest VDD strap (``LANE_ECO_STRAP_CELLS``); on its first try the
legaliser put them back where they stood, since the rows under the straps
have one or two free sites, so the moved cell now takes a window under the
strap and the cells standing there take its old place (17f4c42).  Sign-off's
drop is now 0.595% on VDD (4.16 mV, at the row end x = 71.55 um, y =
113.13 um) against 0.8%; VSS passes.

Moving the clock buffer of the lower segment-buffer SRAM by 3 um made its
write-data hold at FF 1.2 ps short after the route; the second pass, whose
input's extraction in a session of its own read the same pins at +3.60 ps,
saw nothing to mend.  A third pass with a 5 ps hold margin put six delay
cells there and read +0.000153 ps on its own extraction, which the stage
counted as a miss (``-slack_max 0`` takes such slack in); the stage now
stops on negative slack only, and the pass's database was taken as the
mended stage takes it.  Sign-off reads the lane's hold at +4.9 ps at FF.

The change order's scan-enable slew
-----------------------------------

30 of the new registers' scan enables had joined one BUFx3 copy of
``scan_en`` with 32 other loads.  Where 16 or more join one copy they now
move behind a BUFx4 of their own beside them (``buffer_scan_enables``,
3c6c77e).  Sign-off's electrical check passes in both modes at every corner.

Flat hold at the lanes' scan inputs
-----------------------------------

The cause named in signoff-all-7 (a driving cell on ``clk`` in the views'
SDC) was wrong: the views leave it out already.  The top's sign-off reads
the paths from ``scan_in`` to a lane's first scan flop through the lane's
model at +13.3 ps at FF in shift mode (``g_lane[6].u_lane/scan_in[0]``),
and flat timing at -4.5 ps: 17.8 ps apart.  Why the model reads them so
much better was not found.  Flat timing now lists such lane endpoints by
the lane pin the path enters by, and the closure repair puts delay cells on
the top's net at that pin (23168ae): one or two on ``scan_in[0]`` of lanes
0, 1, 2, 5, 6 and 7, with the 15 top endpoints of the earlier list kept.

Sign-off
--------

*pme_lane* (``build/lane/signoff``): SIGNOFF PASS, 28 passed.  Setup +6.6 ps
at SS, hold +4.9 ps at FF, drop 0.595% (4.16 mV), 43.68 mW, 29,266 placed
cells, die 13,846 um2, mutants 96.7% (80% in control).

*pme_top* (``build/top/signoff``): SIGNOFF FAIL, 27 passed; drc open on its
``tool:`` row (24,185 M4.W.3 markers on 356 of 1,776 windows); levels failed::

    fail pme_lane: no run of its own has judged this GDS; see 'signoff help levels'

The lane's run had judged that very GDS (same bytes), but in
``build/lane/signoff``, which levels does not search unless the
``[[macro]]`` names its report.  Until now the levels pending rows hid this
behind the lane's own misses.  Both tops' configurations now name
``report = "build/lane/signoff/report.json"``, and ``signoff run --only
levels`` then passes for both (``build/top/signoff-levels``,
``build/top/signoff-eco-levels``); the whole runs were not repeated.  Setup
+41.9 ps at SS, hold +8.1 ps at FF, drop 1.51% (10.54 mV), 9.40 mW, mutants
90% and 90%.

*pme_top_eco* (``build/top/signoff-eco``): SIGNOFF FAIL, 28 passed; the same
levels failure and drc row.  equiv, frozen, port_buffers and electrical pass;
``eco_changed_pct`` 2.33 (418 added, 854 removed, 3 resized); setup +35.7 ps
at SS, hold +7.4 ps at FF, 9.20 mW.

Project checks
--------------

Flat timing (``checks/flat_sta.sh timing``, 14:18 to 14:24) on this run's
sign-off databases passes on both revisions in both modes at SS and FF:
hold +5.2 ps at FF (+5.7 ps across a lane boundary at
``g_lane[7].u_lane/u_fetch.save_pointer[6]`` SI in shift mode; +5.4 ps on the
change order), +16.0 ps at SS.  The flat-timing pending row is taken off.
The other project checks (scan, four-state reset, skew, cells,
utilization, Vt mix, pins) and the hand-off views were not run on this
layout.  The integration notes' model arcs were not read again.
