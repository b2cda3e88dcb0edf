Lane, second pass: the review fixes through routing and the ECO
=================================================================

The lane was rebuilt from the RTL of the second design review (R12 to R16),
whose segment-end lookup adds a copy of the 1,024 match flags, with
``make lane-final`` on CPUs 0 to 7 and 8 threads, and then taken through the
scripted ECO (``make lane-eco``).  Timing is at SS with 5% OCV, 10% on the
SRAM views and 30 ps of setup uncertainty, hold at FF.

Synthesis and outline
---------------------

The flag copy is 1,024 flops with their write decode, 32 clock gates and a
1,024:1 read mux.  Synthesis gave 26,934 cells (9,868 um2 with the macros),
against 21,884 and 9,168 um2 before, so the lane grew by 5,050 cells and
700 um2 of cells.  That is still under the 27,000 cells at which six lanes
would come nearer the planned 208,000 placed cells, so ``LANES`` stays 8.

With 3,631 um2 of cells the area now wins over the macro floor::

    lane outline: floor 104.88 x 119.60 um, area target 110.21 x 121.23 um
    lane outline: core 110.214 x 121.230 um, die 112.374 x 123.390 um
    lane outline: utilization 51.9% of the free core (target 52%), area wins

The die went from 110.916 x 121.770 um to 112.374 x 123.390 um, so the top's
die is 1.62 um (six rows) taller, 151.74 um, and its ends are 64.5 um wide.

Placement, clock tree and global route
--------------------------------------

Scan put 5,577 flops in two chains of 2,789 and 2,788.  The placer ran at a
target density of 0.83, against about 0.74 before, since the channel between
the banks now holds 27% more cell area.  The tree clocked the registers at
249.3 ps (SS) and 140.9 ps (FF) and the SRAMs ahead of them as before, and
hold repair after the tree added 1,542 buffers.  Global route had no
overflow; its repair fixed 32 setup endpoints with three buffers and
133 hold endpoints with 133 buffers, leaving 28,776 cells.

Detailed route
--------------

The denser channel made the router work much harder than in the first
pass.  It took 1 h 47 min on 8 threads, and its passes went::

    [INFO DRT-0199]   Number of violations = 11228.
    [INFO DRT-0199]   Number of violations = 1528.
    [INFO DRT-0199]   Number of violations = 1295.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

After the second pass the violations were on M2 and M3 (eolKeepOut 333 and
Metal Spacing 266 the largest kinds), which is local crowding in the channel
rather than a lack of tracks.  A variant with a 40 um channel (die 117.07 x
125.28 um, 46.7% of the free core) was started as a fallback on CPUs 8 to 11
and stopped at its global route, once this route had converged.

The final report read setup at -4.59 ps (TNS -46.6 ps) and the standard
cells at 62.2% of the free core, 30,446 instances.  The clock-tree view of the
lane gives a Liberty insertion of 189.1 ps at SS (112.2 ps minimum), against
264 ps that the clock-tree database estimated and 273 ps from the global
route, so the top's tree was built only once the routed views were written.

Sign-off timing on the routed database
--------------------------------------

``signoff run signoff/pme_lane.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
(out ``build/lane/signoff-timing``) passed six of the eight groups::

    fail setup/func/SS: -0.004586 ns (at least 0), u_fetch.end_node[2]$_DFFE_PP_/QN to u_match_fifo.entries[250]$_DFFE_PP_/D; 17 of 12078 endpoints miss, by 0.0466 ns in all
    fail slew/func/SS: 63 pins over; worst place4379/A 0.3995 ns (at most 0.32), place4378/A 0.3993 ns (at most 0.32)
    figures: period_ns=1 setup_slack_ns=-0.004586 hold_slack_ns=0.004663

Hold is met at FF by 4.7 ps, so the first pass's scan-input miss is gone and
its two pending rows were removed.  The setup miss is the new segment-end
path: ``end_node`` drives the read mux's selects through a BUFx10 with a
fanout of 84, an OA211 then sees a 240 ps slew and takes 101 ps, and the
lookup result fans out to the FIFO's 41-bit entry muxes.  The slew misses are
on the same select nets.

ECO
---

``flow/lane/eco.tcl`` takes three kinds of repair on 6_final.odb, with
sign-off's own SPEF of the same database: ``repair_design`` for slew and
capacitance (off by default), ``repair_timing -sequence vt_swap
-match_cell_footprint`` for setup, and a BUFx2 on each pin under the hold
margin.  New and resized cells are legalised with every other cell locked,
and their nets are routed again.  Three attempts were made, none of which
gave a database that sign-off could take:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - attempt
     - outcome
   * - ``repair_design``, swaps, hold margin 5 ps
     - ``repair_design`` estimated wires (EST-0027) and found two nets over
       the slew limit, against 63 pins that sign-off reads, and added two
       buffers; the swaps took setup from -4.586 to +9.640 ps; one BUFx2 went
       on a scan input at 4.66 ps.  The route of the six touched nets ran its
       first pass over the whole block for 25 minutes and had 586
       violations at 80% of it, and was stopped.
   * - swaps alone, no new cell
     - Three cells (a BUFx10, a BUFx3 and the OA211 of the worst path) went
       to SLVT, and the session read setup +19.7 ps and hold +5.1 ps.  The
       database kept no wires on the swapped cells' nets, and sign-off's LVS
       found them open (``fail opens: 9 of 29273 nets open``), so that
       run's sign-off was stopped.
   * - swaps with the incremental route left open
     - Without an open incremental global route, ``swapMaster`` crashed in
       the router's callback (signal 11 in
       ``grt::GlobalRouter::addDirtyNet``).  With it open but never closed,
       the swapped cells' nets still lost their wires, and the new check
       for signal nets without wires stopped the script on the nine nets.

So a swap takes the cell's nets off their wires whatever is done with the
global route, and those nets must be routed again.  The script now does
that for swapped cells as for moved ones.  That version was started on the
routed base database with sign-off's SPEF (CPUs 8 to 11, 4 threads): it
swapped the same three cells, took the wires off their nine nets and was
still in its first routing pass over the block when this record was
written, so its result is not known.
The whole sign-off run of this pass (runs/lane-signoff-2.rst) is on the
routed base database, and the setup and slew misses stand in
signoff/pending.
