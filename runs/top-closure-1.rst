Lane views from sign-off's parasitics, and the top's closure stage (top-closure-1)
=================================================================================

Lane timing views
-----------------

Run top-route-4 left the top's hold at -26.8 ps (FF) on 128 endpoints, 125
of them lane outputs, while the project's flat timing read the same paths at
+9.4 ps.  The lane's FF view gave ``clk`` to ``rd_data[2]`` as 139.3 ps at
5.76 fF.  In sta, on the lane's sign-off netlist with sign-off's FF
parasitics and the lane's functional SDC, the same output's min arrival is
156.1 ps at its 4.4 fF port buffer load, and write_timing_model there gives
176.8 ps at 5.76 fF.  In openroad, on the routed database with the view
writer's own extraction, the same path read 126.1 ps: the lane's clock input
net loaded 1.66 fF against 10.02 fF in the SPEF, and every clock buffer's
load was lower by a factor of 1.4 to 2.8.  The same session, with that
extraction written and read back as a SPEF, read 156.1 ps, equal to sta on
sign-off's SPEF.  OpenROAD times its in-session extraction without the
coupling capacitance; sign-off writes its SPEF and reads it.  The timing
model does not depend on the SDC's derates (the same values with every
derate at 1.0).

``flow/lane/write_views.tcl`` now writes the extraction in the slow session
and reads it back in every session.  The views of the routed lane of run
lane-route-3 (``build/lane/views``, written again from the same database)::

    view        rd_data[2] at 5.76 fF   clk max_clock_tree_path
    fast, old   139.3 ps                 87.7 ps
    fast, new   176.8 ps                137.2 ps
    slow, old   240.7 ps                144.7 ps
    slow, new   299.1 ps                216.1 ps

The new insertion agrees with the lane's flat clock skew run (226.4 ps SS,
135.9 ps FF).  The model's arcs are the lane's latest arrivals: at FF
rd_data[2]'s earliest arrival is 156.1 ps with derates and 164.3 ps without,
so the top, which derates the arc by 0.95, reads hold on lane outputs up to
about 10 ps better than flat timing.  Flat timing (``make
check-flat-timing``) stays the check of those paths.

Sign-off's timing checks on the routed trunk top of run top-route-4 with the
new views (``signoff run signoff/pme_top.toml -D variant=trunk --only
corners,parasitics,slack,clocks,electrical -j 8``, out folder
``build/top/signoff-timing-2``)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   fail slew/func/SS: 102 pins over; worst place6977/Y 0.4081 ns (at most 0.32)
    OPEN  slack        fail hold/func/FF: -0.020788 ns, u_bus_east/bus_out[139]$_DFF_P_/QN to
                         g_merge_east.u_merge_east.u_skid_b.head[20]$_DFFE_PP_/SI; 3 of 8564 endpoints miss
                       fail hold/func/TT: -0.013791 ns, same path, 2 endpoints
                       fail hold/shift/FF: -0.020788 ns, 6 endpoints; hold/shift/TT: 4 endpoints
    PASS  corners      11 of 11 items passed

No lane output misses hold any more; the misses are scan links inside the
top, the same -20.8 ps that flat timing reads.  Setup passes.  The slew
items rose from 50 to 102 because the lane's input pins now carry their
true load.

The old insertion also explains the flat skew of run top-route-4: the trunk
hook balanced the lanes' pins against 144.7 ps (SS) of lane insertion where
the lane has 216.1 ps, so the lanes' registers sit later than the top's.
The top's tree was not built again in this run.

Closure stage
-------------

``make top-closure`` (``flow/top/closure.tcl``, ORFS variant ``closed``,
eight threads on CPUs 7 to 14) reads the trunk top's final database with the
SPEF of sign-off's run on it (``build/top/signoff-base``, the run above), so
every unchanged net is timed as sign-off times it.  It opens the incremental
global route, repairs slew and capacitance with margins of 25% and 15%, puts
BUFx2 delay cells on each load under 8 ps of hold (scan_en free, so shift
links count), legalises only the new and resized cells, and routes the
changed nets again.  From its log::

    closure: before, sign-off parasitics
    closure:   func  setup SS     42.8  hold SS      1.3  hold FF    -20.8
    closure:   slew and capacitance items over the limit: 102
    [INFO RSZ-0034] Found 392 slew violations.
    [INFO RSZ-0039] Resized 198 instances.
    [INFO RSZ-0038] Inserted 162 buffers in 194 nets.
    closure: after repair_design: 0 slew and capacitance items
    closure: hold misses left before the route: 0      (28 delay cells in three rounds)
    closure: cells: 190 added, 198 resized, 0 removed
    closure: 749 nets changed
    closure: detailed route: 1617 s                     (0 violations)
    closure: after the route, extracted
    closure:   func  setup SS     46.6  hold SS     21.1  hold FF      7.7
    closure:   slew and capacitance items over the limit: 1

The final report and the GDS followed (``do-6_report do-gds``).  The closed
variant is now the top that sign-off, the project's checks and the ECO read.
Sign-off's whole run on it is recorded in runs/top-signoff-3.rst.

Second run of the stage (top-closure-2)
---------------------------------------

Sign-off's whole run on the first result (runs/top-signoff-3.rst) left two
shift-mode hold paths, scan_in[3] into lanes 0 and 1, and one slew pin.  The
functional SDC that the stage reads holds the scan inputs as asynchronous,
so it never saw those paths.  The stage now starts with a session of its own
on the shift SDC alone (``flow/top/closure_shift.tcl``), which lists every
load under the hold margin, and the main session puts delay cells on each
(8 ps a cell at FF assumed), since it cannot time the shift mode itself.
The slew margin went from 25% to 35%, because the one net that came out
over (348 ps) had been repaired to the 240 ps that a 25% margin aims at on a
global-route estimate.  The stage ran again from the trunk top with the flow
of commit 895de78 and that margin (``make top-closure``, eight threads)::

    closure: 37 shift-mode loads under 8 ps
    closure: shift hold g_lane[1].u_lane/scan_in[1] -16.0 ps
    closure: shift hold g_lane[0].u_lane/scan_in[1] -15.4 ps
    [INFO RSZ-0034] Found 656 slew violations.
    [INFO RSZ-0039] Resized 282 instances.
    [INFO RSZ-0038] Inserted 496 buffers in 404 nets.
    closure: 48 delay cells for shift-mode hold
    closure: cells: 576 added, 282 resized, 0 removed
    closure: 1548 nets changed
    closure: detailed route: 1544 s                     (0 violations)
    closure:   func  setup SS     24.5  hold SS     17.8  hold FF      7.7
    closure:   slew and capacitance items over the limit: 0

Sign-off's timing checks on the result (``--only
corners,parasitics,slack,clocks,electrical -j 8``, out folder
``build/top/signoff-timing-3``) pass every item: setup +24.5 ps at SS, hold
+7.7 ps at FF in both modes, no slew, capacitance or clock-slew item; the
two pending rows for slack and slew failed only because nothing failed
under them, and are removed.  Setup fell from +46.6 to +24.5 ps on the same
register-file read path (u_registers.response_rdata[1]), loaded by the
repair's new buffers.  The closed variant now has 18,200 placed cells; scan
shift, pin sides and the cell count pass on it, and flat timing (``make
check-flat-timing`` on these parasitics and the lane's) passes in both modes
at SS and FF: setup +3.3 ps (inside the lane), hold +7.7 ps at FF, +13.2 ps
across a lane boundary.  The ECO of run top-eco-2
was made on the first result and has to be made again on this one.
