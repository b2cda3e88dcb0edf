Lane, first placement
=====================

The first run of the lane from the RTL to detailed placement: synthesis at
the slow corner, the outline from the synthesised area, the seven macros and
257 pins placed by script, scan flops swapped after floorplan and stitched
into two chains after global placement. Timing is at placement with ideal
clocks and placement parasitics, setup at SS and hold at FF, with 5% OCV, 10%
on the SRAMs and 30 ps of setup uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placed
   * - standard cells
     - 21,847 (4,490 flops, 64 clock gates)
     - 21,396 (and 1,625 taps and end caps)
   * - cell area
     - 2,927 um2
     - 3,250 um2 with scan flops and buffers
   * - utilization of the free core
     - 44.1% (target 52%, the macro floor wins)
     - 48.9%
   * - SLVT share
     - 9.2%
     - 3.8%
   * - setup WNS, TNS at SS
     -
     - +13.2 ps, 0
   * - hold WNS at FF
     -
     - -9.1 ps (before the clock tree)
   * - global placement overflow
     -
     - 0.099
   * - global route overflow (scratch run)
     -
     - 0 on M2 to M6, M2 35%, M3 35%, M4 21% used

The core is 108.756 x 119.610 um (die 110.916 x 121.770 um). The area alone
asked for 104.5 x 114.9 um, under the bank row (104.88 um) and under a bank
below the flow memory with one halo (119.6 um), so the floor set the outline
at the 1:1.1 aspect::

    lane outline: floor 104.88 x 119.60 um, area target 104.46 x 114.88 um
    lane outline: core 108.756 x 119.610 um, die 110.916 x 121.770 um
    lane outline: utilization 44.1% of the free core (target 52%), macro floor wins

The pipeline channel between B1 and B2 is 33.88 um wide. The placer's target
density rose to 0.71 from the 0.62 asked for (GPL-0063), since the 4 um pin
gaps and the macro halos hold no rows.

Worst paths
-----------

The worst setup path starts at evt_ready (input delay 500 ps) and runs through
about 425 ps of match-FIFO logic to the entry registers::

    evt_ready (in) -> input319 (BUFx6f) -> AND2 -> XNOR2 -> OR3 -> OR3x4
      -> place2956 (BUFx5, fanout 42) -> NAND2 -> OA21 -> u_match_fifo.entries[116]/D
    slack 13.2 ps (MET)

The match FIFO uses evt_ready combinationally for the pop, the write index and
the shift of every entry. This is an RTL cause, and it is passed on with a
suggested change. Register-to-register paths have 145 ps or more
(bus_offset_q to the scheduler's slot registers), and the bank read paths of
the fetch pipeline 528 ps (175 ps and 529 ps in the second run).

Second and third runs
---------------------

The placer's lowest uniform density is 0.69 here (GPL-0302: "Target density
0.6200 is too low for the available free area"), so the configuration now
asks for 5% of the headroom above it (PLACE_DENSITY_LB_ADDON, 0.7155 in the
log) in place of a fixed 0.62 that the placer overrode. The whole flow was
then run again from synthesis with the same RTL. The third run puts the
macros on the site, row and M4 track grids (see below) and starts from the
floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - third run
   * - target density
     - 0.62, raised to 0.69, then 0.71
     - 0.7155, raised to 0.735
     - 0.725, raised to 0.745
   * - setup WNS, TNS at SS
     - +13.2 ps, 0
     - +2.4 ps, 0
     - +18.2 ps, 0
   * - hold WNS at FF
     - -9.1 ps
     - -11.2 ps
     - -9.2 ps
   * - standard cells placed
     - 21,396
     - 21,396
     - 21,375
   * - placed utilization of the free core
     - 48.9%
     - 48.9%
     - 48.9%
   * - global placement overflow
     - 0.099
     - 0.099
     - 0.099
   * - global route overflow, usage of M2, M3, M4
     - 0; 35%, 35%, 21%
     - 0; 35%, 34%, 21%
     - 0; 35%, 35%, 21%

The worst path is the same evt_ready path in all three (13.2, 2.4 and
18.2 ps). That it moves by 16 ps between placements of equal quality is one
more reason to change the match FIFO rather than the flow.

Faults met on the way
---------------------

place_macro snaps a macro's origin to the M4 tracks, up to one pitch upward,
so the north macros asked for at the core's top edge ended 0.046 um outside
it (segment buffer at 120.736 um against a core top of 120.690 um). It also
leaves the origin off the rows (banks at y = 1.104 um, rows from 1.080 um)
and off the sites (B1 at x = 21.800 um). The macro script now puts each
origin on the site grid in x, and in y on a point of both the 0.27 um rows
and the 0.048 um M4 tracks that carry the pins (every 2.16 um), moving toward
the inside of the core. The banks now stand at y = 2.160 um, the flow memory
at 86.400 um (0.24 um above B0, inside both halos), the segment buffer at
90.720 um. The floorplan check holds every macro to those grids, and fails
both earlier placements on it.

The first detailed placement stopped in its own supply check::

    [WARNING FLW-0936] supply: place2856/VDD is not connected
    [ERROR FLW-0937] supply: 2558 supply pins are not connected

The timing-driven placer's buffers and the scan port buffers are added after
the grid's global_connect. The detailed placement hook now runs global_connect
before it checks, and every supply pin is connected.

Not checked
-----------

No clock tree, routing or extraction yet, so the slack excludes clock skew and
routed wires, and the hold figure is before repair. The SRAM views are typical
only, so every figure that rests on them is an estimate.
