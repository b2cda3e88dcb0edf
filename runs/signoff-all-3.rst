Release run at c3b366c, stopped in the top's closure stage (signoff-all-3)
=========================================================================

``make signoff`` (``flow/signoff.sh``) run once, as one command, at commit
c3b366c in the working tree with ``build/`` pointing at a new, empty folder
on a newly provisioned machine of the same kind (15 CPUs, Xeon at 2.0 GHz,
signoff 1.6d), started 11:30 UTC.  It was to be the release run of 1.0.
It was stopped by hand at 16:24 UTC in the top's repair round, once the
closure stage's detailed route had stayed at 865 violations for 24 passes:
a closed top with that many router violations could not pass sign-off.

Steps
-----

From ``build/signoff-all/steps.txt`` (UTC)::

    lane-cts       11:30:26  11:51:26  pass
    lane-views-cts 11:51:26  11:53:11  pass
    top-place      11:53:11  12:05:57  pass   four threads, CPUs 8-11
    top-cts        12:05:57  12:12:12  pass   seven threads, CPUs 8-14
    top-route      12:12:12  13:21:39  pass   seven threads, CPUs 8-14
    lane-build     11:53:11  13:57:30  pass   eight threads, CPUs 0-7
    top-finish     13:57:39  14:05:59  pass
    top-base-rc    14:05:59  14:08:11  pass   sign-off's parasitics of the routed top
    lane-signoff   13:57:30  15:27:39  pass   SIGNOFF OPEN, 26 passed (power, ir open: tool rows)
    top-closure    14:08:11  stopped 16:24

Every step took about twice its time in signoff-all-2 (lane build 124
against 52 minutes, top route 69 against 30): this machine is slower, so a
whole run no longer fits in one session with room to record it.

What was rebuilt
----------------

* The lane's whole sign-off run reads as lane-signoff-5: SIGNOFF OPEN with
  26 checks passing (drc, lvs, slack, electrical, clocks, mutants and
  gatesim among them), setup +3.3 ps at SS and hold +7.9 ps at FF, clock
  skew 67.7 ps and mean latency 209.0 ps as sign-off counts them, 28,852
  placed cells, mutants 96.7% and 80.0% in control.  Its power and ir
  checks stop again on the locked ``macro_mw`` of 0.0 for the register
  files (``power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
  with a power above zero``): the ``tool:`` rows were tried again and stay.
* The top's closure stage read the same figures before its repair as
  signoff-all-2 (func setup +54.5 ps at SS, hold -7.9 ps at FF on
  ``u_steer.status_idle``, 29 slew and capacitance items), so the routed
  top came out as there.  MD5 of the databases, for the next run to
  compare: lane ``6_final.odb`` 6d0d8281c567ce2b1b6c7ea815945606; top
  ``4_cts.odb`` 74c62a189c7e0338f70dfd4b169c1cc9, ``5_route.odb``
  6588a1714f22951125cbc4c209504ae7, ``6_final.odb``
  d18eb214f449183d01221d2320e9aaaf.

The closure stage's route
-------------------------

The stage repaired slew (0 items left) and hold (two rounds of delay cells,
0 misses left before the route) and then routed incrementally.  From
``6_0_closure.log``::

    [INFO DRT-0199]   Number of violations = 14869.
    [INFO DRT-0199]   Number of violations = 370.
    [ERROR DRT-1231] Pin u_ingress.entry\[0\]\[106\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_ingress.entry\[0\]\[96\]$_DFFE_PP_/SE does not have access point
    closure: detailed route stopped on u_ingress.entry\[0\]\[96\]$_DFFE_PP_/SE (DRT-1231); wires of its 5 nets removed, route 1 again
    [INFO DRT-0199]   Number of violations = 15255.
    [INFO DRT-0199]   Number of violations = 716.
    [ERROR DRT-1231] Pin u_ingress.entry\[0\]\[106\]$_DFFE_PP_/SE does not have access point
    ...  route 2 again
    [INFO DRT-0199]   Number of violations = 15639.
    [INFO DRT-0199]   Number of violations = 1060.
    [ERROR DRT-1231] Pin u_ingress.entry\[0\]\[65\]$_DFFE_PP_/SE does not have access point
    ...  route 3 again
    [INFO DRT-0199]   Number of violations = 15863.
    [INFO DRT-0199]   Number of violations = 1238.
    [INFO DRT-0199]   Number of violations = 1050.
    [INFO DRT-0199]   Number of violations = 866.
    [INFO DRT-0199]   Number of violations = 865.
    (865 to the 28th pass)
    closure:   func  setup SS     59.0  hold SS     23.9  hold FF      8.2
    closure:   slew and capacitance items over the limit: 0

Timing on the stage's own extraction was met (setup +59.0 ps, hold
+8.2 ps at FF, no slew item), but the route was not: 865 violations, 256
M2 shorts, 186 end-of-line keep-out, 175 cut spacing and 113 metal
spacing among them, spread over both bands along the whole strip.

The stops were all on ``SE`` pins of ``u_ingress.entry[0]`` scan flops in
the north band (x = 424 to 505 um).  Read from the stage's database before
the route (``6_0_closure_grt.odb``, a probe in OpenROAD): their
neighbours are a tap, logic and other flops that the stage did not place
or move, and their scan-enable nets (``net8844``, ``net8863``, driven by
``place8845`` and ``place8864``) are those of the routed base, with their
wires.  The cause of the missing access points was not found.

What the numbers show is that the retry inside the same session made it
worse: each failed attempt left its partial route in the block, so the
first pass read 370, 716, 1,060 and then 1,238 violations, and the last
attempt stuck at 865.  The closure's earlier fallback (every signal wire
off, signoff-all-2) had left 346.

Fix and what followed
---------------------

``flow/top/route_retry.tcl`` no longer retries in the session.  On
``DRT-1231`` it writes every pin's cell that the router names to a list
(``closure_access_cells.txt``, ``repair_access_cells.txt``) and stops the
stage; make then runs the stage again from its database before the route
(``6_0_closure_grt.odb``; the repair round re-reads ``6_0_closure.odb``),
with the wires of every net on the listed cells taken off first, at most
three more times.  This is the remedy that 'signoff help closing' gives
for the error (destroy those nets' wires too and run it again).

``make top-closure-resume`` was started by hand on this build at 16:35 UTC
(CPUs 7 to 14, eight threads) with the three cells above already listed::

    closure: wires of 15 nets on 3 cells of .../closure_access_cells.txt removed (pins without access before)

What it reached is in the next section.  The top's and the change order's sign-off, the project's checks
and the hand-off views were not run on this build, and release 1.0 is not
made.

The closure route again, from the stage's database
--------------------------------------------------

From ``6_0_closure_resume.log`` (started 16:35 UTC)::

    closure: wires of 15 nets on 3 cells of .../closure_access_cells.txt removed (pins without access before)
    [INFO DRT-0199]   Number of violations = 14998.
    [INFO DRT-0199]   Number of violations = 373.
    [INFO DRT-0199]   Number of violations = 185.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    closure: detailed route: 1783 s
    closure:   func  setup SS     59.0  hold SS     23.9  hold FF      8.2

With the three cells' nets taken off before the route, no pin lacked an
access point and the closure route ended clean after six passes in 30
minutes, timing as before the stops (setup +59.0 ps at SS, hold +8.2 ps
at FF on the stage's own extraction).  The repair round and the final
report followed in the same make command; they, the closed top's sign-off
run and the steps after it had not ended when this record was committed,
so this build has no closed top of record.  The next whole run is
``make signoff`` at the commit that holds this record.
