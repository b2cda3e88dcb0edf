Lane ECO: threshold-voltage swaps on the segment-end lookup
==========================================================

The routed lane with the match-flag copy (lane-route-2) failed sign-off on
setup by 4.6 ps at SS, on 17 endpoints of the match FIFO, all behind the
segment-end lookup (lane-signoff-2)::

    eco: setup miss u_match_fifo.entries[250]$_DFFE_PP_/D -4.586331 ps (func slow {u_fetch.end_node[2]$_DFFE_PP_/QN})

The path runs from ``u_fetch.end_node`` through the 1,024-to-1 flag
multiplexer and its select buffers into the FIFO's write data, 16 cells
deep.

Cause of the earlier failures
-----------------------------

The previous ECO let ``repair_timing -sequence vt_swap`` choose the swaps.
That needs the global router's incremental mode open, and the router then
takes the changed cells' nets off their wires, so every swap had to be
routed again. The detailed router does not stay local on this block: its
first pass walks the whole die (about 20 minutes on four threads) and ended
with hundreds of new markers.

A test session showed that odb's ``swapMaster`` between the R, L and SL
versions of a cell, outside the resizer and the router, keeps every wire of
the cell's nets. The three cells that the resizer had chosen were swapped
that way and their nets kept the same wire objects.

Fix
---

flow/lane/eco.tcl now makes the swaps itself. It reads both corners and
sign-off's own SPEF of the routed database, then, round by round, takes every
path under the 5 ps setup margin at SS and swaps each cell on it that has an
SLVT twin. Swaps keep footprint, pins and wires, so the parasitics stay
valid, nothing is rerouted and the fill is untouched. Drivers of nets over
the slew limit are swapped too. Hold delay cells, which do need routing,
remain in the script for hold misses and were not needed here.

The tool's lines::

    eco: setup round 1, 21 cells swapped, 0 endpoints under the margin
    eco: 21 cells swapped for setup, 1 drivers for slew
    eco: 0 cells added, 0 resized, 22 swapped to another threshold voltage
    eco:   func  slow setup    29.53 ps  u_match_fifo.entries[250]$_DFFE_PP_/D
    eco:   func  fast hold      5.11 ps  u_fetch.u_match_flags.groups[19].entries[8]$_DFFE_PP_/SI

The swapped cells are 4 OR3x1, 4 BUFx10, 3 AND3x1, 2 SDFHx1 (the two
launching flops), 2 BUFx3 and one each of OR4x1, OA211x2 (two), BUFx6f,
BUFx2 and others on the same path.

.. list-table::
   :header-rows: 1

   * - figure (ECO session, sign-off's SPEF, then a fresh extraction)
     - routed base
     - ECO
   * - setup, SS, functional
     - -4.59 ps
     - +29.53 ps
   * - hold, FF, functional
     - +4.66 ps
     - +5.11 ps
   * - hold, FF, shift
     - +5.60 ps
     - +5.22 ps
   * - pins over the 320 ps slew limit, SS / FF (sign-off)
     - 63 / 78, worst 399.5 / 419 ps
     - 51 / 75, worst 391.6 / 416.5 ps
   * - cells swapped, added
     -
     - 22, 0

The slew misses are the loads of the lookup's select nets (up to 117
pins). A faster driver and faster buffers shave a little off them, but they
need buffers, hence routing, which this stage does not do; the electrical
row stays in signoff/pending. The script's own slew report after the swaps
read 75 pins and 416.5 ps, which are sign-off's FF figures: its
``report_check_types -scenes slow`` does not keep to the slow corner, so the
script's slew lines are not a corner's figure.

Not checked here
----------------

The stage ran with four threads on CPUs 0 to 3 (``make lane-eco
LANE_CPUS=0-3 LANE_THREADS=4``) in 13 minutes, including the final report,
GDS and the hand-off views, which it wrote again to build/lane/views. The
sign-off run on this database is in lane-signoff-3.
