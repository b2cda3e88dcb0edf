Whole run of the repaired RTL, finished by hand (signoff-all-6)
==============================================================

The RTL mends of commit 59ed471 (credit bound, shortest internal reset, held
response, segment hand-over at F3) need a new lane and a new top, so every
level was built again from an empty build folder
(``/var/cache/dunnage-pme/build-rel1``) in a worktree of its own, on a new
machine of the same kind (15 CPUs, 47 GB, signoff 1.6d).  ``make signoff``
was started at commit 36131c9 at 18:13 UTC on 2026-12-23.  It did not run
through: the top's clock-tree stage stopped, the kernel killed the lane's
detailed route for memory, the routed lane read slew over the limit, and the
change order's stage crashed in OpenSTA.  Each was mended in a commit of its
own, and the remaining steps were run by hand with the commands and CPUs of
``flow/signoff.sh`` (scripts outside the repository; every step's times and
result are in ``build/signoff-all/steps.txt``, excerpted below).  So this is
not a one-command release run, and its databases come from commits 36131c9
(lane to its clock tree, top placement), 83e4d6e (top clock tree to the
closure stage, lane route) and a7461f3 (the lane's ECO stage, the change
order), with the testbench of 4acf162.

Steps
-----

::

    lane-cts        18:13:39  18:23:14  pass   36131c9, make signoff
    lane-views-cts  18:23:14  18:23:57  pass
    top-place       18:23:57  18:29:36  pass
    top-cts         18:29:36  18:31:59  FAIL   FLW-0997: no clock_north_head_0
    top-cts         18:46:28  18:49:17  pass   83e4d6e, by hand from here on
    lane-build      18:23:57  19:01:28  FAIL   detailed route killed (out of memory)
    top-route       18:49:17  19:29:05  pass
    lane-build      19:11:00  19:54:06  pass   make lane-final again, from global route
    top-finish      19:54:06  19:58:52  pass
    top-base-rc     19:58:52  19:59:46  pass
    top-closure     19:59:46  20:37:28  pass
    top-closed-rc   20:37:28  20:38:23  pass
    lane-eco        20:43:45  21:26:34  pass   make lane-eco LANE_ECO_REPAIR_DESIGN=1
    eco-synth       20:44:02  20:44:25  pass
    eco-build       20:44:25  20:46:00  FAIL   OpenSTA signal 11 (twice)
    testbench       21:14:47                   tb/pme_tb.sv of 4acf162 checked out
    eco-build       21:26:59                   a7461f3, the stage in two sessions
    top-signoff     21:30:02  21:45:20  stopped: lvs read the lane's GDS of before its ECO
    top-gds         21:45:52  21:46:02  pass   the closed top's GDS with the new lane GDS
    top-signoff     21:46:02
    lane-signoff    21:26:34

What stopped, and the mends
---------------------------

*Top clock tree.*  On the new placement the north band over lane 0 holds no
clk register, so the trunk built no ``clock_north_head_0``, and the stage
stopped on the entry ``north 0 -1`` of ``TOP_CLOCK_POINT_STAGES``::

    [ERROR FLW-0997] clock trunk: no clock_north_head_0

A region without registers now gets no stages, with a warning (83e4d6e)::

    [WARNING FLW-0997] clock trunk: north 0 has no registers and no head, so its -1 stages are not applied

*Lane route.*  The lane's detailed route (12.2 GB) and a testbench compile
beside it (15.4 GB) ran the machine out of memory at 19:01, and the kernel
killed the router.  ``make lane-final`` ran again from the global route.
Simulation builds outside the flow were then made the kernel's first choice
for the rest of the run.

*Lane slew.*  A sign-off run of that lane (``build/lane/signoff-pre``, not
recorded) passed slack at every corner but read 60 pins over 320 ps at TT
and 90 at FF, all on one net::

    fail slew/func/TT: 60 pins over; worst _25748_/A2 0.3546 ns (at most 0.32)

It is ``net4430``, a ``BUFx10`` placement buffer driving 113 loads of
``u_fetch.f1_byte[0]``, the byte register's bit 0 into the class table's read
mux.  The lane's ECO stage with its slew repair on sign-off's parasitics
(``make lane-eco LANE_ECO_REPAIR_DESIGN=1``) added one buffer and rerouted
two nets; slack moved from +7.09 to +7.83 ps at SS.  The lane of record is
therefore the ``eco`` stage, and its sign-off reads ``-D stage=eco``.

*Change order.*  ``eco/eco.tcl`` crashed at its first report after the edits::

    eco: 515 nets changed by the edits
    eco: after the edits, placement estimates on the changed nets
    Signal 11 received
     2# sta::Search::seedInputDelayArrival(...)

The SDC gives the port delays a reference register near the mean clock
arrival, and OpenSTA crashes once that register is deleted (the sign-off
command's SDC helper says as much).  On this base the reference is one of
the registers that the edits delete.  The stage now ends its first session
with the edited database and a state file, and the repair runs in a second
session that reads the SDC afresh (``eco/eco_repair.tcl``, a7461f3).

*Top GDS.*  The closed top's GDS had been merged before the lane's ECO
stage, so sign-off's lvs read a lane cell unlike its library::

    fail gds/cells: 1 cells differ between the GDS and the database: pme_lane is not drawn as in its library

The GDS was merged again from the same database with the new lane GDS
(ORFS ``do-gds``, variant ``closed``), and the top's sign-off started again.
