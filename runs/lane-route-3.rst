Lane, new grid, slew margin and shorter tree (lane-route-3)
==========================================================

The lane was rebuilt from synthesis with four changes to its flow, each
aimed at a miss of run lane-signoff-3:

- Every SRAM gets M5 straps of its own (0.216 um, a pair every 1.536 um)
  over its M4 supply rails, joined to the M6 straps (``flow/lane/pdn.tcl``).
- Repair aims 25% under the slew limit and 15% under the capacitance limit
  (``SLEW_MARGIN``, ``CAP_MARGIN``).  The lookup's select nets had read 22%
  more slew at sign-off than at global route, where repair had found only
  one net over the limit.
- The clock tree uses SLVT buffers, and port paths are repaired to 25 ps
  more hold than their budget (flow only, ``flow/lane/post_cts.tcl``).
- Global routing keeps 45% of M2 and 35% of M3 (``pre_global_route.tcl``),
  since M5 and M6 had been 10 to 12% used.

``make lane-place lane-grt lane-final`` on CPUs 0 to 7 with eight threads, at commit d71142a
of the flow (RTL unchanged since 5d58ae4).

The grid was judged on the placed database before routing, with OpenROAD's
solver and the SRAMs at 4 and 5.5 mW plus 20 mW of logic spread evenly:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
     - where
   * - shared straps only (0.12 um M5 at 5.4 um)
     - 1.11%
     - segment buffer's upper SRAM
   * - own straps 0.12 um at 1.536 um
     - 0.47% (SRAM 0.31%)
     - logic beside the segment buffer
   * - own straps 0.216 um at 1.536 um (chosen)
     - 0.45% (SRAM 0.14%)
     - logic beside the segment buffer

Clock tree, from the flow's own report at the clock-tree stage::

    Lane clock tree, after repair
      register latency slow    226.4 ps
      register latency fast    135.9 ps

against 259.2 and 145.4 ps with LVT buffers on the same placement (run
lane-route-2).  Larger sink clusters (40 sinks, 60 um) cut the main tree
from five levels to three but read 277 ps with LVT and 234 ps with SLVT,
slower leaves costing more than the levels saved, so the stock clustering
stays.  1,652 hold buffers went in after the tree (1,542 before).

Global route, no overflow::

    M2              126117         59534           47.21%             0 /  0 /  0
    M3              212064         96632           45.57%             0 /  0 /  0
    M4              197277         68061           34.50%             0 /  0 /  0
    M5              221231         37643           17.02%             0 /  0 /  0
    M6              224068         33078           14.76%             0 /  0 /  0

Repair found 9 slew violations there (12 buffers) and 97 hold endpoints;
setup +10.8 ps.  Detailed routing took 1 h 46 min (1 h 47 before), with
9,511 violations after the first pass (11,228 before) and 0 at the end, so
the capacity change did not shorten it.  The final report reads setup
+3.30 ps, no slew or capacitance violation (slew slack 54.6 ps) and 10,720
um2 of cells.

The flow's makefile reran the lane from its power grid after detailed
routing: a rebase had rewritten ``flow/lane/pdn.tcl`` with the same content
and a newer date, and ORFS's finish target judged the floorplan stale.  The
rerun was stopped at its global route, and fill, the final report and the
GDS were made with the ``do-`` targets from the routed database, whose
files were untouched.  The rerun's clock tree gave the same figures to the
0.1 ps.

The ECO stage (``make lane-eco``) swapped 8 cells to SLVT to reach its 5 ps
setup margin, but the GDS it wrote lacked 9 M2 shapes inside flops that the
database has (sign-off's ``lvs`` gds/wires item), while the base GDS passes
``lvs``.  That ECO ran without sign-off's parasitics and extracted them in
its own session before writing the database.  The base already meets
setup, so the lane's sign-off configuration now reads the base database.
