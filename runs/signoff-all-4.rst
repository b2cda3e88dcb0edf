Release run at c59caa6: every step ran, the change order's sign-off failed (signoff-all-4)
==========================================================================================

``make signoff`` (``flow/signoff.sh``) run once, as one command, at commit
c59caa6 in the working tree with ``build/`` pointing at a new, empty folder
(``/var/cache/dunnage-pme/build-rc3``) on a newly provisioned machine of the
same kind (15 CPUs, AMD EPYC, 47 GB, signoff 1.6d), started 17:57 UTC.  It
was to be the release run of 1.0.  Every step ran to its end.  The lane
and the top read SIGNOFF OPEN on the pending rows alone, but the change
order's sign-off run failed on two items that are not pending rows, so
release 1.0 is not made.

Steps
-----

From ``build/signoff-all/steps.txt`` (UTC)::

    lane-cts       17:57:06  18:05:32  pass   eight threads, CPUs 0-7
    lane-views-cts 18:05:32  18:06:14  pass
    top-place      18:06:14  18:11:39  pass   four threads, CPUs 8-11
    top-cts        18:11:39  18:14:28  pass   seven threads, CPUs 8-14
    top-route      18:14:28  18:40:56  pass   seven threads, CPUs 8-14
    lane-build     18:06:14  18:53:08  pass   eight threads, CPUs 0-7
    top-finish     18:53:26  18:57:01  pass
    top-base-rc    18:57:01  18:57:49  pass   sign-off's parasitics of the routed top
    lane-signoff   18:53:08  19:42:54  pass   SIGNOFF OPEN, 26 passed (power, ir: tool rows)
    top-closure    18:57:49  19:50:51  pass   eight threads, CPUs 7-14; two DRT-1231 stops, then clean
    top-closed-rc  19:50:51  19:51:36  pass
    eco-synth      19:51:36  19:51:57  pass
    eco-build      19:51:57  20:13:08  pass   five threads, CPUs 8-12
    top-signoff    19:51:36  21:05:43  pass   SIGNOFF OPEN, 27 passed (drc: tool row; levels)
    checks         21:05:43  21:18:36  FAIL   the lane's clock skew and drop stand-in (pending rows)
    eco-signoff    20:13:08  21:34:29  FAIL   SIGNOFF FAIL: frozen, slack (-6.6 ps); drc, levels open
    eco-checks     21:34:29  21:45:24  FAIL   flat timing: func SS setup -6.0 ps
    handoff        21:45:24  21:48:16  pass
    signoff: ended 21:48:16 (3 h 51 min)

This machine is faster than that of signoff-all-3 (lane to its clock tree
in 8.4 against 21 minutes, lane build 47 against 124) and a little faster
than that of signoff-all-2.

What was rebuilt
----------------

Every database up to the routed top is byte for byte that of signoff-all-3,
built on the other machine (MD5): lane ``6_final.odb``
6d0d8281c567ce2b1b6c7ea815945606; top ``4_cts.odb``
74c62a189c7e0338f70dfd4b169c1cc9, ``5_route.odb``
6588a1714f22951125cbc4c209504ae7, ``6_final.odb`` (variant ``trunk``)
d18eb214f449183d01221d2320e9aaaf.  The closed top's ``6_final.odb`` is
103975384319f119de50a951eb56b3f1.  The lane's sign-off run wrote the
same figures to ``runs/signoff.csv`` as before (no row changed).

The closure stage
-----------------

The stage read what signoff-all-3 read before its repair (func setup
+54.5 ps at SS, hold -7.9 ps at FF on ``u_steer.status_idle``, 29 slew and
capacitance items; 33 shift-mode loads under 8 ps), repaired slew to 0
items and hold to 0 misses, and routed.  The router's stops on pins
without access points and make's reruns of the stage from its database
before the route (``flow/top/route_retry.tcl``), from
``6_0_closure.log``, ``6_0_closure_again1.log`` and
``6_0_closure_again2.log``::

    [INFO DRT-0199]   Number of violations = 14869.
    [INFO DRT-0199]   Number of violations = 370.
    [ERROR DRT-1231] Pin u_ingress.entry\[0\]\[106\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_ingress.entry\[0\]\[96\]$_DFFE_PP_/SE does not have access point
    ... 2 cells added to closure_access_cells.txt, to be routed again from the stage's database
    closure: wires of 10 nets on 2 cells of .../closure_access_cells.txt removed (pins without access before)
    [INFO DRT-0199]   Number of violations = 14943.
    [INFO DRT-0199]   Number of violations = 368.
    [ERROR DRT-1231] Pin u_ingress.entry\[0\]\[65\]$_DFFE_PP_/SE does not have access point
    ... 1 cells added to closure_access_cells.txt, to be routed again from the stage's database
    closure: wires of 15 nets on 3 cells of .../closure_access_cells.txt removed (pins without access before)
    [INFO DRT-0199]   Number of violations = 14998.
    [INFO DRT-0199]   Number of violations = 373.
    [INFO DRT-0199]   Number of violations = 185.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    closure: detailed route: 749 s
    closure:   func  setup SS     59.0  hold SS     23.9  hold FF      8.2
    closure:   slew and capacitance items over the limit: 0

The same three cells as in signoff-all-3's hand-run resume, and the same
clean route.  The repair round then found 0 router violations, put delay
cells on the 15 endpoints that flat timing read under 4 ps of hold
(merge-leaf skid registers and read-back registers, from
``flow/top/closure_flat_hold.txt``), and routed them with 0 violations in
518 s: setup +59.4 ps at SS, hold +7.8 ps at FF on its own extraction.

Sign-off of the lane and the top
--------------------------------

::

    SIGNOFF OPEN pme_lane (not signed off): 26 passed; open: power, ir;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pme_top (not signed off): 27 passed; open: drc, levels;
      not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off's report)
     - pme_lane
     - pme_top
   * - setup at SS
     - +3.3 ps
     - +59.4 ps (both modes' worst)
   * - hold at FF
     - +7.9 ps
     - +7.2 ps
   * - clock skew, latency (sign-off's own figures)
     - 67.7 ps, 209.0 ps
     - 48.2 ps, 600.3 ps at SS; port skew 21.2 ps
   * - clock slew
     - 24.4 ps
     - 44.3 ps
   * - power, static IR drop
     - open (tool row)
     - 9.38 mW (clock 2.93 mW), 1.18% (8.25 mV)
   * - placed cells
     - 28,852
     - 18,404
   * - drc
     - pass
     - 22,899 M4.W.3 (tool row)
   * - mutants, all and control
     - 96.7%, 80.0%
     - 90.0%, 90.0%

The top's run changed its rows of ``runs/signoff.csv`` (setup 0.059417 ns,
hold 0.007187 ns, power 9.38 mW, cell area and wire length).

Project checks on the base
--------------------------

``make -k -j 3 checks``: four-state reset of both levels' RTL and
netlists, scan shift through the lane's 2 chains and the top's 18 (48,209
of 48,209 scan flops), Vt mix (SLVT 9.4% of the lane's cells, 7.7% of the
top's), utilization (61.5% and 5.1%), pin sides, and the cell count pass;
so does flat timing in both modes at SS and FF (setup +3.3 ps at SS,
inside a lane; hold +6.8 ps at FF in func, +5.1 ps in shift).  The skew
check now passes at the top for the first time::

    lane      clk     5577 pins  insertion min  179.8 mean  224.0 max  253.7  skew   73.9 ps, over 50
    top_own   clk     3531 pins  insertion min  605.5 mean  637.3 max  657.6  skew   52.0 ps, within 100
    flat      clk    48147 pins  insertion min  595.5 mean  649.3 max  693.0  skew   97.5 ps, within 100
    top_own   pclk      90 pins  insertion min  108.8 mean  119.2 max  128.9  skew   20.1 ps, within 100

and at FF the lane reads 41.3 ps, the top 33.6 ps and flat 54.7 ps.  Two
checks fail, both pending rows: the lane's skew (73.9 ps at SS against 50)
and the lane's drop stand-in (``IR FAIL: worst drop 0.88% over 0.80%``).
Placed cells by kind: the lane 28,859 (5,577 scan flops, 758 clock-tree
cells, 96 clock gates, 1,749 hold and 1,435 repair buffers, 19,085 logic
cells), the top 18,412 (3,593 scan flops, 406 clock-tree cells, 1,096
hold and 3,602 repair buffers, 9,637 logic cells); 249,284 over eight
lanes and the top.

The change order
----------------

``make top-eco`` on the closed top, five threads (``6_0_eco.log``,
``6_0_eco_route.log``)::

    eco: base: 18404 placed cells, limit for added or moved cells 552
    eco: netlist: 45 new registers, 95 removed, 138 endpoints to rebuild
    eco: 294 cells copied from the netlist, 45 of them registers
    eco: clock leaves within 20 ps of the nearby median arrival at SS, 634.7 ps: 212
    eco: hold: evt_ready delayed by 5 cells, 10.4 ps
    eco: setup: eco__18622_/A1 (-75.4 ps from evt_ready) moved back 0 of 5 delay cells
    eco: after repair, placement estimates on the changed nets
    eco:   func  event ready          setup SS      0.6  hold SS     81.3  hold FF      3.5
    eco: cells: 395 added, 0 moved, 4 resized, 841 removed
    eco: clock tree: 10 cells removed, 0 moved or resized, 0 added
    eco: added or moved: 399 of 18404 placed cells (2.17%), limit 552
    eco: detailed route: 839 s                               (0 violations)
    eco: after the route, extracted
    eco:   func  event ready          setup SS     -7.0  hold SS    137.0  hold FF     57.7
    eco:   func  whole top            setup SS     -7.0  hold SS     20.4  hold FF      3.3

The new flops joined nineteen leaves at the south centre (at most 20
sinks, BUFx2 leaves at most 15).  At global route the stage read 3.5 ps of
hold at FF from ``evt_ready``, so it moved no gate back along the port's
five delay cells; routed and extracted, that hold is 57.7 ps and setup from
``evt_ready`` into ``u_merge_root_out.head_valid`` misses by 7.0 ps.

Its sign-off run::

    SIGNOFF FAIL pme_top-eco (not signed off): 26 passed; failed: frozen, slack;
      open: drc, levels; not applicable: antenna, rebuilt, faults, record
    FAIL  slack   setup/func/SS: -0.006599 ns, evt_ready to u_merge_root_out.head_valid$_SDFF_PN0_/D
    FAIL  frozen  placement: 53 changes: hold10356 (removed), hold9390 (removed), ... and 48 more
                  listed: 73 frozen.except names that match no change: close_hold_11238, ... and 68 more

Two causes, neither a pending row:

* ``slack``: the stage judged the move of ``evt_ready``'s first gate on
  placement estimates alone, which put hold 54 ps below its routed value.
* ``frozen``: the ``[frozen]`` exceptions of ``signoff/pme_top_eco.toml``
  were generated (``make eco-frozen``) on the closed top of b6c3a35, whose
  hold and repair buffers have other names than this top's.  Both lists
  come from the same script; the committed one was simply of the earlier
  base.

Every other check passed: equiv, lvs, routing, electrical, clocks (clock
slew 54.8 ps at TT, skew 62.2 ps), power (9.18 mW) and ir (1.18%), bench,
coverage, mutants (90.0%, 90.0% in control) and gatesim; drc and levels
are open as at the base.  The run wrote its figures to ``runs/signoff.csv``
(setup -0.006599 ns, hold 0.003334 ns, ``eco_changed_pct`` 2.2).

The project's checks on the change order: scan shift through all 18
chains (48,163 of 48,163 scan flops), four-state reset of the patched RTL
and of its netlist, and the south-centre pins pass; flat timing with the
lanes fails on the same path (func SS setup -6.0 ps).  The hand-off views
of both revisions and the lane were written and passed their checks.

Both faults are fixed after this run, and the fixed stage was run on this
build's database: runs/top-eco-5.rst.  No whole run of the fixed commit
exists yet, so release 1.0 is not made.
