Top placement with stand-in logic and lane outline
==================================================

The first pass of the top flow placed a throwaway stand-in of the top's logic
(5,920 cells, same ports as ``pme_top``) around eight outline-only lanes of
108 x 118.8 um, with stand-in slow and fast timing views of the lane.  It
proved the floorplan, pin, grid and placement scripts, and it showed which
structures of the top cannot meet 1.0 GHz along a 1,100 um strip.  The figures
are estimates on a stand-in and say nothing of the real RTL.

Floorplan as built::

  [INFO FLW-0904] Lane 108.00 x 118.80 um, row 934.00 um wide at (83.052, 11.070);
                  north band 16.20 um, south band 9.99 um, ends 81.97 um
  [INFO FLW-0906] ECO reserve: placement blockage (520.020, 1.080) to (580.020, 4.320)

Two runs stopped in detailed placement before the one below:

* ``DPL-0004 Placed in rows check failed (19)``: tap cells stood in the ECO
  reserve, which was a hard blockage.  The reserve is now a soft blockage, so
  its rows keep their taps, and global placement keeps cells out of it.
* ``DPL-0008 Region placement check failed (41)``: the guide boxes were not on
  the site grid, and legal cells at their edges counted as outside.  The
  guide edges are now snapped to the site grid.

Placed timing at SS, 5% OCV, 30 ps uncertainty, ideal clocks:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - violating endpoints
     - cells
   * - placed (stand-in)
     - -351
     - -59,286
     - +34.6
     - 400 of 400 reported
     - 5,920 plus 8 lanes

The failing endpoints group by cause, not by placement quality::

    179 g_leaf.u_node   (merge leaves)
     90 u_merge_root
     57 u_merge_east
     44 out_data_q      (east stage)
     17 credits

The worst path starts at ``evt_ready`` (450 ps input budget on the east edge)
and runs through seven repeaters to the merge root at the south centre, about
500 um away, in the same cycle.  The merge-node and credit failures are the
same pattern: a ready or credit signal crosses several hundred micrometres
and then steers a register's enable.  The stand-in has no skid buffer on these
paths.  The real top RTL has two-entry skid buffers in its merge nodes, a
registered east stage and staged credits, and its own placed run replaces this
table.

Not run: clock tree, routing, and the grid's drop.  The bands' congestion was
not measured on this run.
