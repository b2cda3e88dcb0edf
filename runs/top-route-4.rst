Top on the rebuilt lane, new RTL and trunk tree (top-route-4)
=============================================================

The top was built again from synthesis at commit c155189 (the RTL without
the constant registers, synthesis without state-machine recoding) with the
lane's views of run lane-route-3 copied into the work area.  The floorplan
and placement use the lane's abstract, which has the outline and pins of
the earlier lane, and ran as ``make top-place`` before the routed lane's
views existed, with the earlier lane's timing views.  The clock tree and
everything after it read the new lane's views.

Placement (``make top-timing``, ideal clocks)::

    worst slack max -3.3
    worst slack min -0.2

The clock tree was first built with the ``tree`` variant, whose repair at
global route then worked for 700 iterations at -2.5 ps on the read-back and
merge-leaf inputs; that run was stopped.  The ``trunk`` variant (run
top-clock-1) was then built from the same placement.  Its first attempt
stopped in the post-tree hook::

    [INFO FLW-0982] clock trunk: mean arrivals (ps) lanes slow 572.8, fast 344.5; north slow 544.6, fast 323.8; south slow 588.6, fast 355.6
    Error: cts.tcl, 90 invalid command name "NULL"

With the shorter lane tree the lanes are no longer the latest group, so
both the lanes and the north heads take delay stages, and they share each
tap's net.  The stages were named after their net, so the second name
already existed.  They are now numbered (commit b671525).  The run that
followed::

    [INFO FLW-0983] clock trunk: lanes take 1 stages at 8 points, against south
    [INFO FLW-0983] clock trunk: north take 3 stages at 7 points, against south
    [INFO FLW-0985] clock trunk: mean arrivals (ps) lanes slow 594.1, fast 356.2; north slow 597.9, fast 353.7; south slow 588.6, fast 355.6

The earlier lane's views gave 4 stages at each north head and 1 ahead of
the south trunk.  The new lane is now 16 ps ahead of the south side rather
than the latest, so it takes 1 stage in front of each lane pin and the north
heads 3, still 29 BUFx2 in all.  Global route, no overflow::

    M2             1870615        234756           12.55%             0 /  0 /  0
    M4             1731707        277239           16.01%             0 /  0 /  0
    M6             1199529        144248           12.03%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - repair
   * - clock tree, before repair
     - -23.5
     - -69.9
     -
   * - clock tree, after repair
     - +11.9
     - +10.0
     -
   * - global route, after repair
     - +20.7
     - +10.1
     - 441 slew violations, 251 buffers; 51 hold buffers

The detailed route was started from this database (variant ``trunk``,
seven threads).  It and the final report, the GDS and the whole sign-off
run of the top had not finished when this record was written, so the top
has no routed database on the new lane yet.
