Every level built again for the lane's drop and slew and the change order's two faults (signoff-all-7)
======================================================================================================

Run signoff-all-6 left the lane at SIGNOFF FAIL (static drop 0.975% on VDD,
slew over 320 ps at TT and FF) and the change order failing equiv and
port_buffers.  This run mends each at its cause and builds the lane, the top
and the change order again in a new build folder
(``/var/cache/dunnage-pme/build-s7``) on the machine of signoff-all-6 (15
CPUs, 47 GB, signoff 1.6d), then runs sign-off on every level and the
project's checks.  The steps were run by hand with the commands of
``flow/signoff.sh``, while the flow was being mended, so this is not a
one-command run.  The lane's floorplan to its route ran on the flow of
934a645, its ECO stage on 5de2b5d (first pass) and c84a682 (second pass);
the top's placement, tree, route and closure stage on the top flow of
934a645 (unchanged since 68b56cd); the change order on c84a682.

Steps
-----

Times are UTC on 2026-12-24::

    lane floorplan..cts   00:11  fanout bound of 64 before legalisation: placed setup -195.7 ps, dropped
    lane place..grt       00:33  SLEW_MARGIN 35: -90.1 ps at global route, dropped
    lane place..grt       00:37  SLEW_MARGIN 25: -49.9 ps at global route after the stock hold repair
    lane grt              00:46  00:49  post_global_route.tcl: setup +3.0 ps, hold +9.9 ps
    lane views-cts        00:41
    top-place             00:42  00:48  on the lane's clock-tree views
    top-cts, top-route    00:49  01:45
    lane-final            00:50  01:38  routed: setup -45.8 ps on the flow's extraction
    lane-pre-rc           01:40  01:49  sign-off's parasitics of the routed lane
    top-finish            01:45  01:50
    top-base-rc           01:50  01:51
    top-closure           01:51  02:19  on the routed lane's views (before its ECO stage)
    top-closed-rc         02:19  02:20
    lane-eco, pass 1      01:49  02:21  FAIL: routed setup -5.75 ps (evt_ready into u_match_fifo.entries[20])
    eco-synth             02:23  02:23
    lane-eco, pass 2      02:27  02:40  threshold-voltage swaps only: setup +6.01 ps, hold +3.22 ps
    lane-eco finish       02:40  02:42  final report, GDS, views
    eco-build             02:23  03:03  pass: 422 of 18,369 cells added or resized (2.30%)
    eco-frozen            03:08  03:08  733 lines written into the [frozen] table
    top-gds               02:50  02:50  the closed top's GDS with the lane ECO's GDS
    lane-signoff          02:49  03:05  stopped: lvs gds/wires, two 3 nm M2 stubs
    top-signoff           02:51  03:07  stopped: the lane's GDS was to change
    lane-eco stubs        03:15  03:18  the two stubs dropped (flow/lane/eco_stubs.tcl)
    signoff, 3 levels     03:18  03:58  stopped: sign-off's routing check read 10,704
                                        violations on the lane (below)
    lane-eco, pass 2      03:57  04:04  again, on 91947bc: extraction in a session of its
                                        own; stubs stage mends none; report, GDS, views
    top-gds, eco-gds      04:04  04:04  both with the final lane GDS
    lane-signoff          04:04  05:18  SIGNOFF FAIL, 27 passed: ir (drop/VDD 0.898%)
    checks                05:18  05:29  all pass but flat timing (shift, FF, -4.5 ps)
    top-signoff           04:04  cut off by the end of the session after bench, no verdict
    eco-signoff           04:04  cut off by the end of the session after routing, no verdict
    eco-checks            05:29  05:39  scan, reset, pins pass; flat timing the base's miss
    handoff               05:43  05:46  make handoff, both revisions and the lane, its checks pass

The lane's drop
---------------

The VDD strap of the M5 pair at x = 71.5 um lay 14 nm inside the 2.0 um
halo of the SRAMs west of x = 73.8 um, so the macro grid took it away over
the whole height, and the rows from 66.4 to 71.8 um were fed from one side
along M2 (runs/lane-grid-3.rst).  The M5 pairs now start 0.156 um in, three
tracks west, which keeps that strap (``flow/lane/pdn.tcl``, 934a645).

The lane's slew
---------------

In signoff-all-6 the pins over 320 ps were the loads of the byte registers'
select nets into the class table and the match-flag lookup (up to 116
loads), which read 22% more slew at sign-off than at global route and 10%
more at FF than at SS, while repair judges the slow corner.  Two ways at
placement were tried and dropped:

- ``set_max_fanout 64`` and repair_design before legalisation (a
  PRE_DETAIL_PLACE hook): 97 buffers, chained weak ones on the lookup path,
  and placed setup went from +36 ps to -195.7 ps.
- SLEW_MARGIN 35 in place of 25: 65 buffers on 36 nets at global route,
  chained on the broadcast bus's valid, and the hold repair after them took
  setup to -90.1 ps.

The margin stays at 25.  The lane's ECO stage repairs slew on sign-off's
extraction of the routed lane (``make lane-pre-rc``), now at a 30% margin
(15 nets, 21 buffers in pass 1), and ``flow/signoff.sh`` runs lane-pre-rc
and lane-eco before the lane's sign-off.

The lane's setup
----------------

On the new grid the stock repair at global route read +3.1 ps inside its
step, then put hold buffers on the broadcast bus inputs, and after their
route the lane read -49.9 ps (``bus_data[46]`` to ``bus_data_q[46]``
through five hold buffers).  ``flow/lane/post_global_route.tcl`` repairs
setup once more without removing buffers: +3.0 ps setup, +9.9 ps hold.

Routed, the lane read -45.8 ps on the flow's extraction and on sign-off's
(the lookup's select nets of 73 and 76 loads, longer once routed).  The ECO
stage now repairs setup by sizing and buffers before its threshold-voltage
swaps (5de2b5d): +6.1 ps on estimates, -5.75 ps once routed, on
``evt_ready`` into five match-FIFO entries.  ``make lane-eco`` now runs a
second pass with swaps only when the routed result misses (c84a682); it
swapped 14 cells and read +6.01 ps setup and +3.22 ps hold on its own
extraction.

Paths from the lane's scan inputs now keep 8 ps of hold in the ECO stage
(60c6e32), for the flat miss of signoff-all-6 at a lane's first scan flop
(-5.0 ps in shift mode at FF).  Pass 1 found no path from a scan input
under 8 ps.

The change order
----------------

*equiv.*  The two registers that differed, ``u_merge_root_out.head[9]`` and
``spare[9]``, had lost ``u_merge_root.u_skid_a.head[9]`` from their logic:
a repair buffer (``load_slew10490``) fed both that logic and the scan input
of ``u_merge_root_out.head[28]``, and when the 45 new flops joined the chain
at that link, the stage moved the buffer's input, not the scan input behind
it.  The link now ends at the scan input behind a buffer that also feeds
logic (``scan_shared`` in ``eco/edit.tcl``, 17052f4).

The stage now compares its edited database with the ECO netlist by
simulation before it writes it (``netlist_mismatches``; ``eco/sim_check.tcl``
runs it alone).  Seen on the bad input, signoff-all-6's edited database::

    eco: against the netlist: 5107 register inputs and output ports simulated, 2 differ
    eco: differs from the netlist: u_merge_root_out.head\[9\]$_DFFE_PP_/D
    eco: differs from the netlist: u_merge_root_out.spare\[9\]$_DFFE_PP_/D

and on the mended stage's edits of the same base and of this run's base,
0 of 5,107.

*port_buffers.*  The base's only load on ``evt_ready`` was a hold buffer of
the old event stage, which the stage sweeps, so the new port stage's gate
took the pin directly.  Each event input that feeds logic now gets a buffer
(``buffer_input_ports``, ``TOP_ECO_INPUT_BUFFER``, BUFx4f SLVT), placed
beside its loads.  Trials on signoff-all-6's closed top (not records of the
change order) showed why: a buffer at the pin drove the 46 um to the gate
and left ``evt_ready``'s setup into the merge root's output stage at
-18.3 ps after the post-route repair; ``eco/route_fix.tcl`` now also swaps
cells on paths from the event inputs that still miss setup to SLVT, each
kept only while hold through it stays over 10 ps; on the same trial
database, with the buffer still at the pin, the post-route repair then read
+10.5 ps on its extraction (two cells swapped).  This run's change order is
the first with the buffer beside its loads.  A first trial also showed the buffered-copy
step offering the new buffer its own output as a copy of its input (a loop
that left the port without loads), which 17052f4 mends.

The lane's routing, read by sign-off
------------------------------------

The lane of the first sign-off try failed lvs on two M2 wire ends missing
from its GDS, each a segment 3 nm long with end extension 0 after a via.
They were dropped from the nets' paths (``flow/lane/eco_stubs.tcl``, odb's
wire encoder; routing the two nets again in a session of their own met
380,326 router violations and was stopped).  Sign-off's routing check then
read 10,704 violations on that lane (5,932 Min_Area on M2, 2,326
Corner_Spacing on M3 and more), and the same check, run alone
(``--only routing``), passed on the routed lane before its ECO stage and
on the ECO's first pass, and failed on the second pass's database.  The
second pass had extracted parasitics in its own session before it wrote
the database; the first pass read sign-off's SPEF and extracted only after
writing.  The stage now extracts in a session of its own
(``flow/lane/extract.tcl``, 91947bc), and the second pass, run again, gave
a database whose routing and lvs pass and in which the stubs stage finds no
stub: the stubs came from the same extraction.  The stubs stage stays as a
guard; in the run of record it mends nothing.

Sign-off
--------

*pme_lane* (``build/lane/signoff``, 04:04 to 05:18): SIGNOFF FAIL, 27
passed, failed ir::

    FAIL  ir           1 of 2 items passed, 4161 s
            fail drop/VDD: 0.89771 % (at most 0.8), 6.28 mV at sram_clock_buffer_5 (70.821, 119.07)

Setup +6.0 ps at SS, hold +6.9 ps at FF (both modes), signal slew at most
271.1 ps at SS and 257.1 ps at FF, clock skew 40.2 ps, 43.67 mW (clock
4.96 mW, SRAMs 32.64 mW), die 13,846 um2, 29,260 placed cells, lines and
branches 100%, mutants 29 of 30 and 16 of 20 in control, drc 0 on 36 of 156
windows, lvs and routing pass.  The drop fell from 0.975% to 0.898% on VDD,
and VSS now passes; the worst node is the buffer that drives the segment
buffer's upper SRAM's clock pin, in the row fragment west of that SRAM,
which the kept strap does not reach.  It is a pending row of the design,
and the levels rows of both top configurations name it.

The pending rows of the lane's drop, the levels of both tops and the change
order's slew were written while the three runs were going (the rows of the
lane's drop and slew, the levels and the change order's equiv and
port_buffers had been taken off before they began, 91947bc), so the top's
and the change order's verdicts, when they end, may read FAIL where those
rows would read OPEN.

*pme_top* (``build/top/signoff``): cut off by the end of the session, with
no verdict.  Its log ends after bench (6,500 s): lock, design, size,
structure, lvs, equiv, crossings, placement, electrical, parasitics,
corners, slack (33 of 33), grid, clocks, constrained, exceptions, sdc,
macros and bench passed.  Its drc, power, ir, gatesim, coverage, mutants,
routing and levels have no result.

*pme_top_eco* (``build/top/signoff-eco``): cut off by the end of the
session, with no verdict.  Its log ends after routing (6,709 s): lock,
design, size, structure, crossings, placement, frozen, lvs, equiv, rtl,
grid, power, parasitics, corners, slack, macros, bench, clocks,
constrained, exceptions, sdc, ir and routing passed; equiv and
port_buffers, the two failures of signoff-all-6, pass.  Its drc, gatesim,
coverage, mutants and levels have no result.  Failed: electrical, on signal
slew at SS in both modes::

    fail slew/func/SS: 16 pins over; worst u_event_south.data[32]$_DFFE_PP_/SE 0.3235 ns (at most 0.32)

These are the scan enables of the new event stage's flops, which the stage
joins to the top's ``scan_en`` net; its repair session judges slew on
placement estimates of the changed nets.  A new pending row.

Project checks
--------------

``make -k -j 3 checks CHECKS_CPUS=0-6`` on this run's databases::

    SCAN PASS          lane chains 2,789 (inverting) and 2,788 flops; top chains
    XRESET PASS        pme_lane and pme_top, RTL and netlist
    SKEW PASS          lane 43.5 ps at SS (220.6 to 264.1 ps), 27.9 ps at FF;
                       top's own clk registers 68.8 ps, flat 97.3 ps at SS
    FLAT FAIL          shift fast: hold -4.5 ps (TNS -10.0 ps) at
                       g_lane[6].u_lane/u_fetch.save_pointer[6]$_SDFF_PP0_/SI
    FLAT PASS          func slow (setup +6.0 ps), func fast (hold +7.1 ps), shift slow
    CELLS PASS         lane 29,267, top 18,377
    UTIL PASS          lane 62.4%, top 5.1%
    VT PASS            SLVT lane 8.4%, top 14.9%
    PINS PASS          every pin on its side, every lane R0

The lane's skew, a pending row since release 1.0, passes on this lane.  The
flat hold miss is at the lane's first scan flop behind ``scan_in``; the
lane's ECO stage found no path from a scan input under its 8 ps margin, so
flat timing reads that path at least 12.5 ps worse than the lane alone.
The cause first named here, a driving cell on ``clk`` in the SDC that the
views are written from, is not it: ``flow/lane/write_views.sh`` reads that
SDC with ``LANE_TIMING_VIEW`` set, which leaves the driving cell out, and
writes each corner in a session of its own.  The top's sign-off, through
the lane's model, reads the same paths at +13.3 ps at FF, 17.8 ps over flat
timing (runs/signoff-all-8.rst).

``make -k -j 2 eco-checks`` on the change order: scan shift, the
four-state reset of the patched RTL and netlist and the south-centre pin
check pass; flat timing fails on the same lane path in shift mode at FF
(-4.5 ps), and passes func at SS and FF (hold +5.8 ps) and shift at SS.

Not done in this run: a one-command ``make signoff``, and the integration
notes' figures from this run's hand-off views.
