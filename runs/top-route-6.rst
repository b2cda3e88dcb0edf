Clock trunk: spacing rule and a balance by region on the routed extraction (top-route-6)
=========================================================================================

Third attempt on the clock skew (pending row ``clock-skew``), from the cause
that ``make top-clock-wires`` read on the repaired closed top
(runs/top-clock-wires-1.rst): equal spans of the trunk extract with very
different capacitance, which the placement and global-route estimates that
balance the trunk do not see.  Both runs below start from the trunk's
placement of record (``3_place.odb`` of the build of signoff-all-1, lane's
clock-tree views ``build/lane/views-cts``), each in a work folder of its own
(``TOP_WORK=build/ndr/top`` and ``build/ndr2/top``), routed on seven threads
(CPUs 8 to 14), finished with ``make top-finish``, and extracted by
``signoff run signoff/pme_top.toml -D variant=... --only parasitics``.  The
lane is the lane of record (lane-signoff-5).

Cause
-----

On the repaired closed top, the ``clk`` trunk's 61 um M6 spans between
repeaters extracted at 6.1 to 14.3 fF and its 125 um spans at 12.4 to
28.2 fF; the resistance per um was alike.  The lighter spans lie in the
north band's east half and the heavier ones in the south band's east half,
which is where the arrivals stepped (north east 20 to 40 ps early, south
regions 4 to 6 40 to 60 ps late).  The difference is the coupling to signal
wires on the neighbouring tracks.  Reading the trunk's arrivals node by
node (``make top-clock-groups``, which now also prints the arrival at every
trunk cell) showed each eastern north span 3 to 5 ps faster than its
western twin, adding up to about 20 ps at the taps.

First run: spacing rule (``build/ndr``)
---------------------------------------

``flow/top/clock_ndr.tcl``, sourced before global route, gives the 157
nets of the trunk, heads, branches and delay stages a rule of twice the
layers' spacing on M4 to M7, which keeps the neighbouring track free
(the width tables of M6 and M7 allow no double width).  Global route: no
overflow, M6 10.08% (12.02% before), M2 13.64% (12.46%).  Detailed route:
0 violations.  Extracted spans now read 7.0 to 12.3 fF (61 um) and 13.5 to
20.1 fF (125 um).

``checks/flat_sta.sh skew`` on this top and the lane of record, against
the same check on the routed base of signoff-all-1 (before its closure
stage, ``build/top/signoff-base``)::

                          base        spacing rule
    top_own  clk  SS     123.5 ps      70.6 ps
    flat     clk  SS     195.1 ps     137.2 ps
    top_own  clk  FF      80.7 ps      46.0 ps
    flat     clk  FF     102.8 ps      65.8 ps
    lane     clk  SS      73.9 ps      73.9 ps (the lane is the same)

The step was halved but not removed: the north H-tree's east half still
reached its taps about 19 ps early (taps 0 to 3 at 374 to 377 ps, 4 to 7 at
355 to 360 ps), and the flat arrivals by region (``make
top-clock-regions``, the new ``flow/top/clock_regions.tcl``, which reads
the design as the skew check does) were, mean at SS in ps::

    lanes 0-3   636.8  640.9  640.6  643.9
    lanes 4-7   616.5  615.7  622.8  621.5
    north 0-6   651.6  669.8  673.3  678.3  638.1  648.3  655.7
    south 0-7   661.8  670.9  665.0  668.2  681.7  678.0  701.6  670.6

So the top's registers stood about 35 ps later against the lanes than the
estimates had balanced them, and region by region by up to 60 ps.

Second run: stages by region (``build/ndr2``)
---------------------------------------------

``TOP_CLOCK_POINT_STAGES`` in flow/top/config.mk adds or takes away stages
ahead of each lane's pin and each head after the balance on estimates; the
south band's stages now stand at its heads rather than once ahead of its
trunk, so that its regions can differ.  The counts are the ones that bring
each region's mean above nearest 640 ps (the western lanes' mean) at
19.5 ps a stage: lanes 4 to 7 one more; north heads 0 and 6 one fewer, 1
to 3 two fewer; south heads 0, 2, 3 one fewer, 1, 4, 5, 7 two fewer, 6
three fewer.  The tree stage (seven threads) reported::

    [INFO FLW-0983] clock trunk: north take 6 stages at 7 points, against lanes
    [INFO FLW-0983] clock trunk: south take 4 stages at 8 points, against lanes
    [INFO FLW-0985] clock trunk: mean arrivals (ps) lanes slow 685.2, fast 415.2; north slow 628.8, fast 369.4; south slow 632.4, fast 379.6
    [INFO RSZ-0032] Inserted 993 hold buffers.

Global route: no overflow (M6 10.12%), 167 nets under the rule, 19 hold
endpoints.  Detailed route: 24 min 1 s, 0 violations.

Flat arrivals by region at SS (``make top-clock-regions
TOP_WORK=build/ndr2/top TOP_REGIONS_OUT=build/ndr2/top-rc
REGIONS_TARGET=640``)::

    lanes 0-3   639.0  642.2  641.1  643.0
    lanes 4-7   655.6  655.7  663.7  664.0
    north 0-6   633.9  633.0  635.2  639.8  626.1  636.4  626.4
    south 0-7   638.0  627.9  645.3  650.3  633.1  628.4  640.1  632.2

The heads now lie within 626 to 650 ps.  The eastern lanes overshot: the
BUFx2 stage ahead of a lane pin (14.8 fF) took 45 ps rather than 19.5, and
the slower edge added about 6 ps inside the lane, while the north trunk's
east half reached its taps 32 ps ahead of the west on this route (19 ps on
the first run's), so a lane's correction carries that spread.

``checks/flat_sta.sh skew`` (sign-off's extraction of this top, lane of
record)::

    lane      clk  5577 pins  insertion min 179.8 mean 224.0 max 253.7  skew  73.9 ps, over 50    (SS)
    top_own   clk  3531 pins  insertion min 604.3 mean 637.4 max 655.5  skew  51.2 ps, within 100 (SS)
    flat      clk 48147 pins  insertion min 594.7 mean 649.6 max 693.6  skew  98.9 ps, within 100 (SS)
    lane      clk  5577 pins  skew 41.3 ps, within 50 (FF)

Sign-off's timing checks on this routed top before the closure stage
(``signoff run signoff/pme_top.toml -D variant=ndr2 -D
lane_views=build/lane/views-cts --only corners,parasitics,slack,clocks,electrical
-j 7``), against the same run on the top of record at this stage
(top-route-5)::

    figures: period_ns=1 setup_slack_ns=0.051046 hold_slack_ns=-0.009262
    FAIL  slack  hold/func/FF: -0.009262 ns, u_bus_centre.idle_out[6] to u_steer.status_idle; 2 of 8564 endpoints miss
    FAIL  electrical  slew/func/SS: 31 pins over; worst u_bus_east/_313_/Y 0.3938 ns
    PASS  clocks 16 of 16, corners 11 of 11

    top-route-5: setup +19.6 ps, hold -43.8 ps (167 endpoints at SS, 325 at FF), 53 slew pins

Setup gained 31 ps and the hold misses across the lane boundary are gone
before the closure stage, which mends the last two and the slew pins as
before.

Decision
--------

Both changes go into the flow: the spacing rule and the stage counts of the
second run.  ``flow/signoff.sh`` now builds the tree on seven threads (CPUs
8 to 14) after a placement on four, as this run did, so that ``make
signoff`` rebuilds this top.  The lane's own skew (73.9 ps against 50) is
not touched here; see runs/lane-route-5.rst.  The flat figure of 98.9 ps
lies 1.1 ps inside the project's 100 ps, and the closure stage's route may
move it by a few ps.
