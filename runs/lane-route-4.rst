Lane rebuilt from a clean work area (lane-route-4)
=================================================

The work area of the lane of record was not at hand, so the lane was built
again from synthesis: ``make lane-final`` at commit b1d38b6 (flow of
d71142a, RTL unchanged since 5d58ae4, ``LANE_M5_OFFSET`` at its default of
0.300 um), eight threads on CPUs 0 to 7, in a new ``build/`` on this
machine.  The views for the top came from the same target
(``flow/lane/write_views.sh``, one session a corner, from a written and read
SPEF), and the clock-tree views earlier from ``flow/lane/write_views.sh
--cts`` (four threads on CPUs 8 to 11) so that the top could be placed and
its tree built while the lane was routed (runs/top-route-5.rst).

Every figure that run lane-route-3 recorded came out the same::

    Lane clock tree, before repair
      register latency slow    226.4 ps
      register latency fast    135.9 ps
    [INFO RSZ-0032] Inserted 1652 hold buffers.

    M2              126117         59534           47.21%             0 /  0 /  0
    M3              212064         96632           45.57%             0 /  0 /  0
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0032] Inserted 97 hold buffers.

    [INFO DRT-0199]   Number of violations = 0.

    finish report_worst_slack
    worst slack max 3.30

so the lane of record rebuilds from committed files to the same database.
Stage times on this machine: synthesis 1 min, floorplan 1.6 min, placement
6.3 min, clock tree 2.7 min, global route 4.8 min, detailed route 61 min
(1 h 46 min in lane-route-3), fill, report and GDS 2.4 min.

The abstract written from the clock-tree database is the same file as the
one written from the routed database (``diff`` finds no difference), so the
top placed on it carries the lane master that sign-off compares against.
Its timing views give a lane insertion of 224.4 ps at SS and 141.8 ps at FF
(the top's clock report), from placement estimates.
