Lane ECO: hold at the first scan input
======================================

The routed lane of the lane, clock tree and routing record went to sign-off
and failed slack on one endpoint in each mode. Everything else that had
finished when the run stopped passed.

Cause
-----

Sign-off read hold at FF in both modes as -0.014 ps, on one path::

    fail hold/func/FF: -1.4e-05 ns (at least 0), scan_in[0] to u_flow_state.stage_pointer[3]$_DFFE_PP_/SI; 1 of 9876 endpoints miss, by 1.4e-05 ns in all
    fail hold/shift/FF: -1.4e-05 ns (at least 0), scan_in[0] to u_flow_state.stage_pointer[3]$_DFFE_PP_/SI; 1 of 9876 endpoints miss, by 1.4e-05 ns in all

The scan input's minimum delay of 0 counts from the mean register arrival
(121.7 ps at FF), and chain 0's first flop is clocked 21 ps later, so the
port buffer alone leaves nothing for the 8 ps of uncertainty and the flop's
own hold time. The flow's hold repair ran with one SPEF for both corners and
read the path as met. The next endpoints at FF had 7.0 ps (bus_offset_q[5])
and 7.4 ps, and scan_in[1] reached its first flop with 10.7 ps.

Fix
---

``make lane-eco`` runs flow/lane/eco.tcl on 6_final.odb as the ORFS variant
eco. It reads the slow and fast libraries as two corners, sign-off's own SPEF
of the same database (it checks that sign-off's copy of the layout is the
same file, and extracts otherwise), then each mode's SDC in turn. Every
endpoint under 5 ps of hold at either corner in either mode gets a BUFx2 on
its own pin by insert_buffer, round by round. The new cells are legalised with
every other cell locked, the two touched nets lose their wires and are routed
again incrementally, fillers go back in, and the result is extracted and timed
again before it is written as 6_1_fill.odb. The final report and GDS are the
stock ORFS steps of that variant, and the hand-off views are written from
its 6_final.odb.

A first attempt read the modes one after the other without clearing the
shift mode's case value on scan_en. The functional SDC then measured its
mean arrival with the clock gates held open, and functional hold read 0.8 ps
worse than in a fresh session. The script now removes the case value before
each mode is read.

The tool's lines::

    eco: parasitics from build/lane/signoff/parasitics
    eco:   func  fast hold      1.13 ps  u_flow_state.stage_pointer[3]$_DFFE_PP_/SI
    eco:   shift fast hold      0.34 ps  u_flow_state.stage_pointer[3]$_DFFE_PP_/SI
    [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
    eco: round 1, eco_hold_5108 on u_flow_state.stage_pointer[3]$_DFFE_PP_/SI (0.34 ps, shift fast, from scan_in[0]), from net scan_in_buffered_0 to eco_hold_net_5107
    eco: 1 delay cells added
    eco: eco_hold_5108 at 18.468 88.29

The ECO session times with the platform's libraries, while sign-off reads its
own copy of the sequential ones, so the session reads this path about 1 ps
better than sign-off. The 5 ps margin covers that.

Routing
-------

The incremental detailed route does not stay local. In the first complete
attempt its first pass walked the whole die for 19 minutes and ended with
markers that the routed database did not have::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 342.
    [INFO DRT-0195] Start 1st optimization iteration.

Where the 342 markers lie was not read, because that attempt was stopped in
its second pass and started again detached from the session (see below).
The base route needed five passes and 58 minutes, so this step can take
most of an hour.

Slack and sign-off
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base database
     - ECO database
   * - hold, FF, functional (sign-off)
     - -0.014 ps
     - not yet read
   * - hold, FF, shift (sign-off)
     - -0.014 ps
     - not yet read
   * - hold, FF, functional / shift (ECO session)
     - +1.13 / +0.34 ps
     - not yet read
   * - setup, SS, functional (ECO session)
     - +25.6 ps
     - not yet read
   * - cells added
     -
     - 1 (BUFx2_ASAP7_75t_L)
   * - verdict
     - none: the run stopped after slack
     - not yet run

The first sign-off run stopped without a verdict or report.json, about 15
minutes in, after it had printed lock, design, size, structure, lvs,
placement, crossings, equiv, routing, bench, electrical, parasitics and
corners as passed and slack as failed. Its drc had finished 9 of 36 windows,
and power, ir, gatesim, coverage and mutants had not reported. Its log is
kept as build/lane/signoff-run1.log.

Result of the detached run
--------------------------

The ECO stage failed in its incremental detailed route. The one BUFx2 was
inserted and legalised, but the route of the touched nets reran the router
over the whole die: its first pass ended with 342 violations that the base
database did not have, the second kept them, and the third stopped on pin
access of two existing flops::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 342 violations.
    [ERROR DRT-1231] Pin u_fetch.f2_word\[98\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin contexts\[0\].u_context.refill_request$_SDFFE_PN0P_/D does not have access point
    Error: eco.tcl, 183 DRT-1231

No ECO database was written, so the second sign-off run did not start. Where
the 342 violations lie was not read. The likely next step is the closing
notes' order of a round (fillers removed before the new cell is legalised,
wires destroyed only on the nets whose pins changed, and the router's
incremental mode kept to those nets); it has not been tried. The lane's
sign-off configuration and its views stay on the routed base database
(``base/6_final``), which is the best routed database, and the two hold rows
stay in signoff/pending.

Not checked
-----------

The routed ECO database, its slack after extraction, its DRC and the second
sign-off run were not reached in this record. ``make lane-eco`` followed by
``signoff run signoff/pme_lane.toml --out build/lane/signoff`` was started
as one detached job, with logs in build/lane/eco-r5.log and
build/lane/signoff-run2.log.
