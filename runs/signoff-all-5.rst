Release run of 1.0 at b876208: every step ran, only pending rows open (signoff-all-5)
=====================================================================================

``make signoff`` (``flow/signoff.sh``) run once, as one command, at commit
b876208 in a clean working tree with ``build/`` pointing at a new, empty
folder (``/var/cache/dunnage-pme/build-rc4``), on the machine of
signoff-all-4 (15 CPUs, AMD EPYC, 47 GB, signoff 1.6d), started 23:50 UTC
on 2026-12-22.  It is the release run of 1.0.  Every step ran to its end
in 3 h 46 min.  Every level reads SIGNOFF OPEN: all that is open is on
``signoff/pending``, and so are the two project checks that fail.  No level
reads SIGNOFF PASS, so no ``--release`` run was made and the design is not
signed off.

Steps
-----

From ``build/signoff-all/steps.txt`` (UTC)::

    lane-cts       23:50:29  23:58:45  pass   eight threads, CPUs 0-7
    lane-views-cts 23:58:45  23:59:33  pass
    top-place      23:59:33  00:08:47  pass   four threads, CPUs 8-11
    top-cts        00:08:47  00:11:21  pass   seven threads, CPUs 8-14
    top-route      00:11:21  00:38:36  pass   seven threads, CPUs 8-14
    lane-build     23:59:33  00:48:08  pass   eight threads, CPUs 0-7
    top-finish     00:48:36  00:52:44  pass
    top-base-rc    00:52:44  00:53:26  pass   sign-off's parasitics of the routed top
    lane-signoff   00:48:08  01:38:00  pass   SIGNOFF OPEN, 26 passed (power, ir: tool rows)
    top-closure    00:53:26  01:44:45  pass   eight threads, CPUs 7-14; two DRT-1231 stops, then clean
    top-closed-rc  01:44:45  01:45:30  pass
    eco-synth      01:45:30  01:45:51  pass
    eco-build      01:45:51  02:19:27  pass   five threads, CPUs 8-12; post-route repair included
    top-signoff    01:45:30  02:50:52  pass   SIGNOFF OPEN, 27 passed (drc: tool row; levels)
    checks         02:50:52  02:58:46  FAIL   the lane's clock skew and drop stand-in (pending rows)
    eco-signoff    02:19:27  03:25:43  pass   SIGNOFF OPEN, 28 passed (drc: tool row; levels)
    eco-checks     03:25:43  03:34:17  pass
    handoff        03:34:17  03:36:33  pass
    signoff: ended 03:36:33 (3 h 46 min)

For the first 22 minutes a sign-off power run on the earlier build's lane
(lane-pwr-6, below) shared CPUs 8-11 with the top's placement, which took
9 minutes against 5 in signoff-all-4; it was then moved to CPUs 12-14.

What was rebuilt
----------------

MD5 against signoff-all-4 (commit c59caa6, same machine, its own empty
folder):

* lane ``3_place.odb`` a790f2039a9c87ea205d448d2f40ddf6 and ``4_cts.odb``
  c6967c2b9e957b5c6b633cb6e11d1360: the same.
* lane ``6_final.odb``: 4b6c66183e5d76d1bc54e4fd5b411261, not the same
  file (6d0d8281c567ce2b1b6c7ea815945606 before), from the global-route
  step on (``5_1_grt.odb`` already differs).  The lane's ``6_final.def``
  and ``6_final.v`` are byte for byte those of signoff-all-4, and the
  global-route log differs only in its run times, so the layout and
  netlist are the same; what differs inside the database was not read.
* top ``4_cts.odb`` 74c62a189c7e0338f70dfd4b169c1cc9, ``5_route.odb``
  6588a1714f22951125cbc4c209504ae7, ``6_final.odb`` (variant ``trunk``)
  d18eb214f449183d01221d2320e9aaaf, closed top ``6_final.odb``
  103975384319f119de50a951eb56b3f1: the same.
* change order ``6_final.def``: byte for byte that of top-eco-5 (variant
  ``ecofix`` on signoff-all-4's closed top), 4fa4f21b1f66ea5f53e55f5163e52a60.

None of the three sign-off runs changed a row of ``runs/signoff.csv``.

The closure stage
-----------------

As in signoff-all-4: sign-off parasitics before repair read func setup
+54.5 ps at SS, hold -7.9 ps at FF on ``u_steer.status_idle``, 29 slew and
capacitance items; the router stopped twice on pins without access points
(``u_ingress.entry[0][106]`` and ``[96]``, then ``[65]``, the SE pins),
make ran the stage again from its database with those cells' nets taken
off, and the route ended with 0 violations in 784 s (setup +59.0 ps, hold
+8.2 ps at FF on the stage's extraction).  The repair round routed with
0 violations in 542 s: setup +59.4 ps at SS, hold +7.8 ps at FF.

Sign-off
--------

::

    SIGNOFF OPEN pme_lane (not signed off): 26 passed; open: power, ir;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pme_top (not signed off): 27 passed; open: drc, levels;
      not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN pme_top-eco (not signed off): 28 passed; open: drc, levels;
      not applicable: antenna, rebuilt, faults, record

The change order's run passes ``lock`` here (28 passed against 27 in
top-eco-5, which ran outside the main checkout) as well as ``frozen`` and
``slack``, the two items that failed in signoff-all-4.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's report)
     - pme_lane
     - pme_top
     - pme_top-eco
   * - setup at SS
     - +3.3 ps
     - +59.4 ps
     - +10.8 ps
   * - hold at FF
     - +7.9 ps
     - +7.2 ps
     - +3.3 ps
   * - clock skew, latency (sign-off's own figures)
     - 67.7 ps, 209.0 ps
     - 48.2 ps, 600.3 ps at SS; port skew 21.2 ps
     - 62.2 ps, 599.4 ps; port skew 22.3 ps
   * - clock slew
     - 24.4 ps
     - 44.3 ps
     - 54.8 ps
   * - power, static IR drop
     - open (tool row: stop on the register files' ``macro_mw``)
     - 9.38 mW (clock 2.93 mW), 1.18% (8.25 mV)
     - 9.18 mW (clock 2.89 mW), 1.18% (8.25 mV)
   * - placed cells
     - 28,852
     - 18,404
     - 17,957 (394 added, 0 moved, 841 removed; ``eco_changed_pct`` 2.19)
   * - drc
     - pass
     - 22,899 M4.W.3 (tool row)
     - 23,862 M4.W.3 (tool row)
   * - mutants, all and control
     - 96.7%, 80.0%
     - 90.0%, 90.0%
     - 90.0%, 90.0%

The ``tool:`` rows were tried again by these runs: the lane's power and ir
stop with ``power.macro_mw: fakeregfile_64x64 must be a macro of the
layout, with a power above zero``, and the top's drc reads the same
22,899 M4.W.3 markers at the lane's SRAM tap landings.

The change order
----------------

``make top-eco`` on the closed top (``6_0_eco.log``, ``6_0_eco_route.log``,
``6_0_eco_fix.log``)::

    eco: added or moved: 399 of 18404 placed cells (2.17%), limit 552
    eco: clock tree: 10 cells removed, 0 moved or resized, 0 added
    eco: detailed route: 821 s
    eco:   func  whole top            setup SS     -7.0  hold SS     20.4  hold FF      3.3
    eco: setup: eco__18622_/A1 (-7.0 ps from evt_ready) moved back 1 of 5 delay cells
    eco: post-route: eco_hold_10922 drives nothing now and goes, with eco_hold_net_10921
    eco: post-route: detailed route: 723 s
    eco: after the post-route repair, extracted
    eco:   func  event ready          setup SS     10.5  hold SS    122.7  hold FF     49.8
    eco:   func  whole top            setup SS     10.5  hold SS     20.4  hold FF      3.3

The same steps and figures as top-eco-5, now inside the one command.

Project checks
--------------

On the base (``make -k -j 3 checks``), as in signoff-all-4: four-state
reset of both levels' RTL and netlists, scan shift through the lane's 2
chains (5,577 of 5,577 scan flops) and the top's 18 (48,209 of 48,209), Vt
mix (SLVT 9.4% of the lane's cells, 7.7% of the top's), utilization (61.5%
and 5.1%), pins and the cell count (28,859 and 18,412) pass; flat timing
passes in both modes at SS and FF (setup +3.3 ps at SS inside a lane; hold
+6.8 ps at FF in func, +5.1 ps in shift, +21.0 ps at SS).  Two checks fail, both pending rows::

    lane      clk     5577 pins  insertion min  179.8 mean  224.0 max  253.7  skew   73.9 ps, over 50
    top_own   clk     3531 pins  insertion min  605.5 mean  637.3 max  657.6  skew   52.0 ps, within 100
    flat      clk    48147 pins  insertion min  595.5 mean  649.3 max  693.0  skew   97.5 ps, within 100
    IR VDD worst drop 6.17 mV, 0.88%
    IR FAIL: worst drop 0.88% over 0.80%

On the change order (``make eco-checks``), every check passes: flat
timing with the lanes in both modes at SS and FF (setup +3.3 ps at SS,
inside a lane; hold +3.3 ps at FF), four-state reset of the patched RTL
and of its netlist, the south-centre pins, and scan shift through all 18
chains (48,163 of 48,163 scan flops).

The hand-off views of both revisions and the lane were written (each
corner's timing model in a session of its own) and passed their checks.

Tried again beside the run: lane-pwr-6
--------------------------------------

``signoff run signoff/pme_lane.toml --only power,ir`` on signoff-all-4's
lane (the lane of record), in a separate checkout with its own output
folder: both checks stop after 1,334 s with the same message, so the
``tool:`` row stands.

Verdict
-------

Release 1.0 is this commit, b876208, and is not signed off.  Open, each
with its row in ``signoff/pending``: the lane's power and ir (the
command's stop on the locked register-file entries), the top's and the
change order's drc (the lane's SRAM tap landings read without the SRAMs'
pins), ``levels`` at both top configurations (no passing lane run), the
lane's clock skew (73.9 ps against 50, three attempts) and the lane's drop
stand-in (0.88% against 0.8%, three attempts).
