Release run from a clean build folder, stopped at the top's repair round (signoff-all-2)
==========================================================================================

``make signoff`` (``flow/signoff.sh``) run once, as one command, at commit
2d21b5d in the working tree with ``build/`` pointing at a new, empty folder
(``/var/cache/dunnage-pme/build-rc1``), signoff 1.6d, 15 CPUs, started
05:47 UTC.  It was to be the release run of 1.0.  It did not complete: the
top's closure stage stopped in its repair round, and every step that needs
the closed top failed for want of its database.

Steps
-----

From ``build/signoff-all/steps.txt`` (UTC)::

    lane-cts       05:47:10  05:59:20  pass
    lane-views-cts 05:59:20  06:00:15  pass
    top-place      06:00:15  06:07:05  pass   four threads, CPUs 8-11
    top-cts        06:07:05  06:10:53  pass   seven threads, CPUs 8-14
    top-route      06:10:53  06:40:52  pass   seven threads, CPUs 8-14
    lane-build     06:00:15  06:52:40  pass   eight threads, CPUs 0-7
    top-finish     06:52:52  06:56:40  pass
    top-base-rc    06:56:40  06:57:24  pass
    lane-signoff   06:52:40  07:44:38  pass   SIGNOFF OPEN, 26 passed (power, ir open: tool rows)
    top-closure    06:57:24  07:44:53  FAIL   repair round: DRT-1231
    top-closed-rc, eco-build, top-signoff, eco-signoff, checks, eco-checks, handoff: FAIL, no closed top

What was rebuilt
----------------

* The lane, byte for byte as the lane of record: placement, clock-tree
  database, clock-tree views and ``6_final.odb`` have the same checksums as
  the build of signoff-all-1 (the branch-net move of runs/lane-route-5.rst
  is off).  Its whole sign-off run reads as lane-signoff-5: SIGNOFF OPEN,
  26 passed, power and ir open on the ``macro_mw`` tool rows.
* The top's placement, byte for byte as before, and its tree and route
  byte for byte as the second run of runs/top-route-6.rst (``4_cts.odb``
  and ``5_route.odb`` checksums equal), so the route-stage figures there
  (setup +51.0 ps, two hold endpoints, flat skew 98.9 ps at SS) are this
  run's too.

Where it stopped
----------------

The closure stage (``make top-closure``, eight threads) read 29 slew and
capacitance items and the hold endpoints on sign-off's parasitics of the
routed top (func: setup +54.5 ps at SS, hold -7.9 ps at FF on
``u_steer.status_idle``; 33 shift-mode loads under 8 ps), far fewer than on
the top of record (hold down to -47.9 ps in shift mode).  Its incremental
detailed route then stopped on a pin without an access point (``DRT-1231``
on ``u_ingress.entry[0][106]/SE``, a net it had not touched); the stage's
own fallback took every signal wire off and routed the block again, which
ended after the capped 28 passes (1,993 s) with 346 violations, most of
them M2 shorts and cut spacing in the bands.  The repair round, which
routes those violations' nets again, then stopped on the same kind of
error (``u_bus_centre.bus_out[7]/SI``): it had no fallback, so
``make top-closure`` failed, and with it every later step.

The failed top and change-order sign-off runs found no database (``files.odb:
there is no file``) and, with ``--record``, wrote their few figures over the
top's rows of runs/signoff.csv; that file was restored from the commit, so
it still holds the figures of the runs of record.

Fix and what followed
---------------------

``flow/top/closure_repair.tcl`` now takes, on ``DRT-1231``, the wires of
every net on the named pin's cell off as well and routes again, at most
five times.  The repair round alone was then run again by hand on the same
build folder (``make top-closure-repair TOP_CLOSE_CPUS=7-14
TOP_CLOSE_CORES=8``, 09:18 UTC): the route stopped once more on the same
pin, the fallback took its cell's four nets off, and the route went on.
What that round reached is in the section below.  The top's and the change order's sign-off, the
project's checks and the hand-off views were not run on this build.

Release 1.0 is therefore not made, and the README's figures still stand for
commit b6c3a35.  The next run is ``make signoff`` from a clean build folder
at the commit that holds the fix.

The repair round run by hand
----------------------------

Read from its log (``6_0_repair.log``) before the machine that held this
build was replaced; the build folder and the log did not survive, so the
round's database has no sign-off run.  Starting from the closure's
full reroute (346 violations), the round's detailed route took 1,321 s and
ended at 170 violations; on its own written and read extraction it read::

    repair:   func  setup SS 52.4  hold FF 6.7

So the retry on DRT-1231 lets the route go on, but a round started from
hundreds of violations does not route clean.  The closure stage's own
fallback was the cause of those 346: it took every signal wire off and let
the capped passes (28) end with the block unrouted in part.  From commit
c3b366c the closure stage uses the same retry as the repair round (only the
named pin's cell's nets taken off, ``flow/top/route_retry.tcl``), so that
its incremental route ends near the handful of violations of the runs of
record; runs/signoff-all-3.rst is the next whole run.
