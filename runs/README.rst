Runs
====

One row per run that decided something.  Timing is at SS (0.63 V, 100 C)
with 5% OCV, 10% on the typical-only SRAM views and 30 ps of setup
uncertainty; hold at FF.  Before the clock tree, clocks are ideal and hold is
only indicative.  Each record beside this file gives the tool's lines, the
cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``lane-place-1``, first
     - lane
     - detailed placement
     - +13.2
     - 0
     - -9.1
     - 0 (scratch global route)
     - not run
     - 3,250 um2 cells, 48.9% of the free core
   * - ``lane-place-1``, third
     - lane
     - detailed placement
     - +18.2
     - 0
     - -9.2
     - 0 (scratch global route)
     - not run
     - 3,250 um2 cells, 48.9% of the free core
   * - ``lane-route-1``, placement
     - lane, changed event FIFO
     - detailed placement
     - +67.3
     - 0
     - -6.7
     - not run
     - not run
     - 23,051 cells with taps, 3,296 um2
   * - ``lane-route-1``, clock tree
     - lane
     - clock tree and repair
     - +31.5
     - 0
     - +9.9
     - not run
     - not run
     - 25,129 cells with taps
   * - ``lane-route-1``, global route
     - lane
     - global route
     - +8.8
     - 0
     - +10.0
     - 0 on every layer
     - not run
     - 25,167 cells with taps, 3,528 um2, 53.1%
   * - ``lane-route-1``, final
     - lane
     - detailed route, fill, GDS
     - +24.6
     - 0
     - +2.7 (flow); -0.014 at sign-off
     - 0
     - 0 router markers
     - 25,167 cells with taps, 3,528 um2
   * - ``top-place``, run 2
     - top, real RTL and lane views
     - detailed placement
     - -58.9
     - -1,163
     - -5.2
     - north band 0, south band 1 cell one track over
     - not run
     - 16,206 cells, 2,290 um2
   * - ``lane-signoff-1``
     - lane
     - whole sign-off on the routed base database
     - +24.6
     - 0
     - -0.014 at FF
     - 0
     - drc pass, 0 router violations
     - 23,520 cells, verdict FAIL (mutants, power, ir, record), slack open
   * - ``lane-eco-1``
     - lane
     - ECO on the routed database (being routed)
     - +25.6 (ECO session, SS)
     - 0
     - +0.34 before the fix (ECO session, FF)
     - 0
     - being re-routed
     - one BUFx2 added
   * - ``top-place``, run 4
     - top, root's pick registered
     - detailed placement
     - -54.7
     - -91.6
     - -5.3
     - not run
     - not run
     - 15,953 cells
   * - ``top-place``, run 5
     - top, with scan
     - detailed placement
     - -61.0
     - -94.0
     - +0.5
     - not run
     - not run
     - 16,208 cells
   * - ``top-place``, run 6
     - top, rows in the channels near the bands only
     - detailed placement
     - +18.3
     - 0
     - 0.0
     - not run
     - not run
     - 16,208 cells
   * - ``top-route-1``
     - top
     - clock tree and repair
     - +1.1
     - 0
     - +9.3
     - 0 on every layer (global route)
     - not run
     - 3,385 hold buffers added
   * - ``top-route-1``, global route
     - top
     - global route and repair
     - -11.0 (one endpoint)
     - not read
     - +10 (margin met)
     - 0 on every layer
     - not run
     - 18,321 cells
   * - ``lane-route-2``, synthesis
     - lane, review fixes R12 to R16
     - synthesis and outline
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 26,934 cells, 3,631 um2, area wins at 51.9%
   * - ``lane-route-2``, global route
     - lane
     - global route and repair
     - +15.1 (flow estimate)
     - 0
     - +10 (margin met)
     - 0
     - not run
     - 28,776 cells, 1,675 hold buffers
   * - ``lane-route-2``, final
     - lane
     - routed, fill, GDS, views
     - -4.6 (sign-off)
     - -46.6 (flow)
     - +4.7 (sign-off, FF)
     - 0
     - 0 router violations after seven passes
     - 30,446 cells, 62.2% of the free core
   * - ``top-route-2``, placement
     - top, registered decode, lane views of the clock tree
     - detailed placement
     - +11.3
     - 0
     - -0.3
     - not run
     - not run
     - 1,100 x 151.74 um die
   * - ``lane-signoff-2``
     - lane, routed base database
     - whole sign-off run
     - -4.6 (17 endpoints)
     - -46.6
     - +4.7
     - 0
     - drc pass
     - 22 checks pass; slack, electrical fail
   * - ``top-route-2``, global route
     - top
     - global route and repair
     - +7.6
     - 0
     - -7.8 (one read-back input)
     - 0 on every layer
     - not run
     - 3,160 hold buffers with the tree's
   * - ``top-route-2``, final
     - top
     - routed, fill, GDS
     - setup met at sign-off
     - 0
     - -29.4 at FF, -133 in shift (sign-off)
     - 0
     - 0 router violations after 17 passes; sign-off drc not reported
     - 165 pins over the slew limit
   * - ``lane-eco-2``
     - lane, threshold-voltage swaps on the routed base
     - ECO, no reroute
     - +29.5 (ECO session)
     - 0
     - +5.1 at FF
     - unchanged
     - unchanged wires
     - 22 cells to SLVT
   * - ``lane-signoff-3``
     - lane, ECO database
     - whole sign-off run
     - +27.9
     - 0
     - +4.7 at FF
     - 0
     - drc pass
     - 24 checks pass; ir fails (1.43%), slew, mutants open
   * - ``power-1``
     - both levels, existing databases
     - power and ir only
     - not run
     - not run
     - not run
     - not run
     - not run
     - top 14.18 mW, 2.18%; lane's power step stops (macro_mw 0.0), 42.7 mW, 1.12% by checks/lane_ir.tcl
   * - ``lane-route-3``, placement
     - lane, own SRAM straps, slew margin
     - detailed placement
     - +14.9
     - 0
     - -6.3
     - not run
     - not run
     - 0.45% estimated drop (0.16 of it at the SRAMs)
   * - ``lane-route-3``, clock tree
     - lane, SLVT clock buffers
     - clock tree and repair
     - -0.7
     - -3.6
     - +9.5
     - not run
     - not run
     - insertion 226.4 ps at SS, 135.9 at FF (259.2, 145.4 before); 1,652 hold buffers
   * - ``lane-route-3``, global route
     - lane
     - global route
     - +10.8
     - 0
     - +10 (repaired)
     - 0
     - not run
     - M2 47%, M3 46%, M5 17%, M6 15%
   * - ``lane-route-3``, final
     - lane
     - GDS
     - +3.30
     - 0
     - +4.9 at FF (flow)
     - 0
     - 0 router violations
     - 10,720 um2 of cells; no slew or capacitance violation in the flow
   * - ``top-route-4``, global route
     - top, new RTL, trunk tree, lane of lane-route-3
     - global route
     - +20.7
     - 0
     - +10.1
     - 0
     - not run
     - 441 slew violations repaired at global route; detailed route started
   * - ``top-route-4``, routed
     - top, trunk, rebuilt lane
     - GDS and sign-off's timing checks
     - +42.8
     - 0
     - -26.8 at FF (128 endpoints)
     - 0
     - 0 router violations; drc not run
     - 17,616 cells; 0 clock-slew pins, 50 slew pins
   * - ``lane-signoff-4``
     - lane, rebuilt (lane-route-3), base database
     - whole sign-off run
     - +3.3
     - 0
     - +7.9 at FF
     - 0
     - drc pass
     - 25 checks pass; electrical and record fail only on stale pending rows; power, ir open (tool); 0 slew pins; drop 0.88% by checks/lane_ir.tcl
   * - ``lane-mut``, ``top-mut``
     - lane and top, bench of a8aaea5
     - function checks only
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 29 of 30 (lane), 27 of 30 (top)
   * - ``top-signoff-1``
     - top, base variant of top-route-2
     - whole sign-off run
     - +7.4
     - 0
     - -29.4 at FF, -133 in shift
     - 0
     - 33,581 V6 spacing markers in the grid, 2 on M4
     - 20 checks pass; power 9.66 mW, drop 2.16%
   * - ``top-route-3``, clock tree
     - top, leaf-balanced register tree
     - clock tree and repair
     - +5.1
     - 0
     - +9.4
     - not run
     - not run
     - registers 559 to 609 ps at SS; 3,695 hold buffers
   * - ``top-route-3``, global route
     - top
     - global route and repair
     - +0.45
     - 0
     - +10.0
     - 0 on every layer
     - not run
     - 199 slew buffers, 173 hold buffers
   * - ``top-route-3``, final
     - top, variant tree
     - routed, fill, GDS
     - -17.5 (sign-off, 4 endpoints)
     - -57.2
     - -24.3 at FF (sign-off)
     - 0
     - 0 router violations after 17 passes
     - 72 pins over the slew limit at SS
   * - ``top-signoff-2``
     - top, variant tree
     - whole sign-off run
     - -17.5 (4 endpoints)
     - -57.2
     - -24.3 at FF
     - 0
     - drc pass
     - 23 checks pass; power 14.18 mW, drop 2.18%
   * - ``top-rtl-1``
     - top, RTL and synthesis fixes
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 13,874 cells; rtl 3,621 of 3,621 registers proved
   * - ``top-clock-1``, clock tree
     - top, variant trunk
     - clock tree and repair
     - +11.2
     - 0
     - +10.0
     - not run
     - not run
     - 18,190 cells, 2,655 um2; 380 clock buffers, 1,227 hold buffers
   * - ``top-clock-1``, global route
     - top, variant trunk
     - global route and repair
     - +17.3
     - 0
     - +10.0
     - 0 on every layer
     - not run
     - 18,508 cells, 2,703 um2; clock 3.0 mW at TT
   * - ``top-eco-1``
     - top, event-port ECO on the tree variant's routed database
     - ECO edits, repair and global route; detailed route stopped in its second pass
     - +75.0 (estimates on changed nets)
     - 0
     - -65.3 at FF (estimate)
     - allowed (GRT-0116)
     - 1,839 router violations when stopped
     - 493 cells added, 9 resized, 945 removed (2.21% of 22,739)
   * - ``top-place-standin``
     - top, stand-in logic and lanes
     - detailed placement
     - -351
     - -59,286
     - +34.6
     - not run
     - not run
     - 5,920 stand-in cells
   * - ``eco-rtl-1``
     - top, ECO RTL
     - synthesis, early sign-off, bench
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 13,616 cells at synthesis (base 14,413)
   * - ``top-closure-1``
     - top, variant closed (trunk with the closure stage), lane views from sign-off's parasitics
     - closure stage on the routed database, incremental detailed route
     - +46.6 (own extraction)
     - 0
     - +7.7 at FF (functional)
     - not run
     - 0 router violations
     - 162 buffers, 198 resized, 28 delay cells; 749 nets routed again
   * - ``top-signoff-3``
     - top, variant closed
     - whole sign-off run
     - +46.6
     - 0
     - +7.8 functional, -13.5 shift at FF (2 endpoints)
     - 0
     - 22,475 M4.W.3 markers (SRAM tap landings, listed as the command's)
     - 17,806 placed cells, 9.44 mW, IR 1.58%
   * - ``top-eco-2``
     - top, change order on the closed variant
     - ECO edits, global route, detailed route
     - -861.2 (events_empty)
     - not read
     - -2.2 at FF
     - not run
     - 462 router violations left
     - 475 added, 861 removed (2.67% of 17,806)
   * - ``handoff-1``
     - top, closed variant, and lane
     - hand-off views
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - every seg/evt/apb pin with an arc but the three unread APB inputs
   * - ``lane-grid-3``
     - lane, core M5 straps three tracks west
     - detailed route, sign-off's timing checks
     - -33.6 (evt_ready input)
     - 88 endpoints
     - +5.0
     - not read
     - not run
     - IR stand-in at placement 0.24% VDD, 0.26% VSS (0.38% and 0.22% on lane-route-3's placement); 26 slew pins at SS
   * - ``top-closure-2``
     - top, variant closed, shift-mode session and 35% slew margin in the stage
     - closure stage, incremental detailed route, sign-off's timing checks
     - +24.5
     - 0
     - +7.7 at FF, both modes
     - not run
     - 0 router violations
     - 496 buffers, 282 resized, 32 + 48 delay cells; 18,200 placed cells
   * - ``top-signoff-4``
     - top, variant closed after the second closure run
     - whole sign-off run, SIGNOFF OPEN
     - +24.5
     - 0
     - +7.7 at FF, both modes
     - 0
     - 22,309 M4.W.3 markers (listed as the command's)
     - 18,192 placed cells, 9.48 mW, IR 1.65%
   * - ``lane-route-4``
     - lane, rebuilt from synthesis in a clean work area (commit b1d38b6)
     - detailed route, fill, GDS, views
     - +3.30 (flow's final report)
     - 0
     - as lane-route-3
     - 0 on every layer
     - 0 router violations
     - identical to lane-route-3 at every recorded figure; detailed route 61 min on eight threads
   * - ``lane-signoff-5``
     - lane, lane-route-4's base database
     - whole sign-off run, SIGNOFF OPEN
     - +3.3
     - 0
     - +7.9 at FF
     - 0
     - drc pass
     - 26 checks pass; power, ir open (tool); IR stand-in 0.88%; runs/signoff.csv rows unchanged
   * - ``top-route-5``
     - top, rebuilt from synthesis on the lane's clock-tree views (same abstract as the routed lane's)
     - detailed route, sign-off's timing checks
     - +19.6
     - 0
     - -43.8 at SS, -33.7 at FF (325 endpoints)
     - 0
     - 0 router violations
     - 53 slew pins at SS; lanes' registers balanced at 224.4 ps of insertion; extracted east-west clock tilt of 30 to 40 ps
   * - ``top-closure-3``
     - top, closed variant of top-route-5
     - closure stage, resumed with the router's passes capped at 28; sign-off's timing, electrical, clocks, macros, routing and lvs checks
     - +23.0
     - 0
     - +6.4 at FF, both modes
     - not run
     - 2 M2 shorts left (routing and lvs fail)
     - 2,643 cells added (2,157 hold delay cells), 183 resized; 20,631 cells; flat skew 200.6 ps at SS, flat hold -19.7 ps at FF
   * - ``top-eco-3``
     - top, reworked ECO stage on top-closure-3 (trial on top-route-5's trunk first)
     - ECO edits, detailed route, sign-off's timing, clocks, electrical and routing checks
     - -54.5 (evt_ready, 2 endpoints)
     - -97.1
     - +4.2 at FF
     - not read
     - 0 router violations; routing passes
     - 311 added, 4 resized, 861 removed (1.53% of 20,623); clock slew 79.3 ps at TT on 120 pins; evt_valid without port buffer
   * - ``top-repair-1``
     - top, closed variant of top-closure-3
     - repair round: the two shorts' nets routed again, 15 flat-timing hold endpoints given a delay cell
     - +22.8
     - 0
     - +6.1 at FF
     - not run
     - 0 router violations (21 min, halo 0; a 3 um halo stalled at 108)
     - flat timing passes (hold +3.9 ps at FF); skew unchanged (lane 73.9, top 129.0, flat 200.8 ps at SS)
   * - ``top-signoff-5``
     - top, top-repair-1's database
     - whole sign-off run, SIGNOFF OPEN
     - +22.8
     - 0
     - +6.4 at FF
     - -
     - 24,497 M4.W.3 (tool row)
     - 27 checks pass; drc and levels open; IR 1.41%, 9.48 mW; 20,638 placed cells
   * - ``top-eco-4``
     - change order on top-signoff-5's database
     - ECO stage, detailed route, whole sign-off run, SIGNOFF OPEN (second run, bench of e09d82d)
     - +29.2
     - 0
     - +7.9 at FF
     - -
     - 0 router violations; drc as the base (tool row)
     - 1.78% of cells changed (goal 3%); 28 checks pass; clock slew 55.4 ps at TT; IR 1.41%, 9.27 mW
   * - ``handoff-2``
     - both revisions and the lane
     - hand-off views
     - -
     - -
     - -
     - -
     - -
     - every view written; every segment, event and APB pin has an arc at each corner
   * - ``lane-pwr-4``
     - lane, lane-signoff-5's database
     - sign-off's power and ir checks, tried again
     - -
     - -
     - -
     - -
     - -
     - same stop on the register files' ``macro_mw`` of 0.0 (tool row)
   * - ``lane-pwr-5``
     - lane, lane-signoff-5's database
     - sign-off's power and ir checks, tried again
     - -
     - -
     - -
     - -
     - -
     - same stop on the register files' ``macro_mw`` of 0.0 (tool row)
   * - ``top-clock-wires-1``
     - top, top-signoff-5's database and SPEF
     - routed layers and extracted RC of the clock trunk
     - -
     - -
     - -
     - -
     - -
     - trunk on M6 as planned, RC as the platform's plus vias; extracted arrivals by region step between the strip's halves (east lanes 20 to 40 ps early, south regions 4 to 6 40 to 60 ps late), estimates flat within 15 ps
   * - ``lane-route-5``
     - lane, placement of record
     - routed, with the register on a branch net of the tree moved to a leaf
     - -6.9
     - -98.1
     - +7.6 at FF
     - 0
     - 0 router violations
     - lane skew 52.9 ps at SS (73.9 before); setup missed, not the lane of record; the move stays off
   * - ``top-route-6``, spacing rule
     - top, placement of record, lane of record
     - routed with the trunk's spacing rule
     - -
     - -
     - -
     - 0
     - 0 router violations
     - trunk spans 7 to 12 fF (6 to 14 before); skew at SS top's own 70.6 ps, flat 137.2 ps (123.5 and 195.1 on the base)
   * - ``top-route-6``, by region
     - top, placement of record, lane of record
     - routed with the spacing rule and stages by region
     - +51.0
     - -
     - -9.3 at FF (2 endpoints)
     - 0
     - 0 router violations
     - skew at SS top's own 51.2 ps, flat 98.9 ps (within 100), lane 73.9 ps; 31 slew pins before closure (53 on top-route-5)
   * - ``signoff-all-1``
     - every level, fresh clone of b6c3a35
     - ``make signoff``: lane, top, closure, change order to GDS; three whole sign-off runs; project checks; hand-off views
     - +3.3 lane, +22.8 top, +29.2 change order
     - 0
     - +7.9, +6.4, +7.9 at FF
     - 0 (as the runs of record)
     - lane pass; top and change order 24,497 M4.W.3 (tool row)
     - every database byte for byte as the runs of record; SIGNOFF OPEN at each level (25, 26 and 27 checks pass; lock not applicable outside the working tree); checks fail only on clock skew and the lane's drop stand-in
   * - ``signoff-all-2``
     - every level, empty build folder, commit 2d21b5d
     - ``make signoff``: lane and routed top rebuilt; stopped in the top's repair round
     - +51.0 top before closure
     - -
     - -7.9 at FF before closure
     - 0
     - 346 after the closure stage's full reroute; repair round stopped on DRT-1231
     - lane byte-equal to the lane of record, SIGNOFF OPEN 26 passed; top's route byte-equal to top-route-6; no closed top, no top or change-order sign-off, checks or views
   * - ``signoff-all-3``
     - every level, empty build folder on a new machine, commit c3b366c
     - ``make signoff``: lane, its sign-off run and routed top rebuilt; stopped by hand in the top's closure stage
     - +3.3 lane; +59.0 top after the closure route (own extraction)
     - 0
     - +7.9 lane, +8.2 top at FF
     - 0
     - lane pass; top closure route 865 after four in-session retries on DRT-1231, 0 when run again from the stage's database with the listed cells' nets off
     - lane SIGNOFF OPEN 26 passed (power, ir tool rows tried again); top rebuilt as in signoff-all-2; the retry moved out of the session into make (runs/signoff-all-3.rst)
   * - ``signoff-all-4``
     - every level, empty build folder on a new machine, commit c59caa6
     - ``make signoff``: every step ran (3 h 51 min); three whole sign-off runs; project checks; hand-off views
     - +3.3 lane, +59.4 top, -6.6 change order
     - 0 lane and top
     - +7.9, +7.2, +3.3 at FF
     - 0
     - lane pass; top and change order 22,899 M4.W.3 (tool row); closure route 0 after two DRT-1231 reruns from the stage's database
     - lane SIGNOFF OPEN 26 passed, top SIGNOFF OPEN 27 passed (drc tool row, levels); change order SIGNOFF FAIL on slack and frozen (exceptions of the earlier base); checks fail only on the lane's skew (73.9 ps) and drop stand-in; top skew passes (52.0 own, 97.5 flat at SS)
   * - ``top-eco-5``
     - change order on signoff-all-4's closed top
     - post-route setup repair (``eco/route_fix.tcl``) on the routed ECO database; exceptions generated again; whole sign-off run
     - +10.8 (-6.6 before)
     - 0
     - +3.3 at FF
     - 0
     - 23,862 M4.W.3 (tool row); 0 router violations
     - SIGNOFF OPEN 27 passed (drc, levels open; lock not applicable outside the main checkout); 2.19% of the top's cells; scan, flat timing, pins pass
   * - ``lane-clock-gates-1``
     - lane, clock-tree stage only
     - clock gates moved to earlier tree nets (``LANE_CLOCK_GATE_BALANCE``), with the branch-net move
     - -
     - -
     - -
     - -
     - not routed
     - registers 227.1 to 336.5 ps at SS on placement estimates against 208.6 to 290.7 ps without the step: worse, the step is off; on sign-off's extraction the gated groups are the lane's late registers (225.5 to 253.7 against 200.9 to 223.7 ps); the hook's estimate, every clock wire as M5, reads only 20.4 ps of spread, while 8% of the gated nets' routed wire is on M5 or M6
   * - ``lane-clock-wires-1``
     - lane, tree built on an M3 clock-wire estimate, routed
     - clock tree, route, finish; sign-off's timing checks; skew on its extraction
     - -24.2
     - -
     - +6.6 at FF
     - 0
     - 0 router violations
     - skew 55.6 ps at SS (201.8 to 257.4 ps), 29.3 ps at FF; setup misses on the match-flag lookup (83 endpoints): not used
   * - ``lane-pwr-6``
     - lane, signoff-all-4's database (the lane of record)
     - sign-off's power and ir checks, tried again (signoff 1.6d)
     - -
     - -
     - -
     - -
     - -
     - same stop on the register files' ``macro_mw`` of 0.0 after 1,334 s (tool row)
   * - ``signoff-all-5``, release 1.0
     - every level, empty build folder, commit b876208
     - ``make signoff``: every step ran (3 h 46 min); three whole sign-off runs; project checks; hand-off views
     - +3.3 lane, +59.4 top, +10.8 change order
     - 0
     - +7.9, +7.2, +3.3 at FF
     - 0
     - lane pass; top 22,899 and change order 23,862 M4.W.3 (tool row); closure route 0 after two DRT-1231 reruns
     - SIGNOFF OPEN at every level: lane 26 passed (power, ir tool rows), top 27 and change order 28 passed (drc tool row, levels); checks fail only on the lane's skew (73.9 ps) and drop stand-in (0.88%), both pending; every database as signoff-all-4 and top-eco-5 (the lane's DEF and netlist byte-equal, its odb file not); not signed off, no ``--release`` run
   * - ``signoff-all-6``, the repaired RTL, every level again, finished by hand
     - lane, top, change order
     - sign-off at every level
     - +7.8 lane, +33.6 top
     - 0
     - +6.7, +5.8 at FF
     - 0
     - lane pass; top 24,087 M4.W.3 (tool row)
     - lane SIGNOFF FAIL, 26 passed (ir 0.975%, slew at TT and FF, both now pending); top SIGNOFF OPEN, 27 passed (drc tool row, levels); change order fails equiv (2 registers) and port_buffers; checks fail on lane skew (51.1 ps), flat hold in shift at FF (-5.0 ps) and the drop stand-in; four stops mended on the way (runs/signoff-all-6.rst)
   * - ``signoff-all-7``, every level again for the lane's drop and slew and the change order, by hand
     - lane, top, change order
     - sign-off at every level; project checks
     - +6.0 lane
     - 0
     - +6.9 lane at FF
     - 0
     - lane pass
     - lane SIGNOFF FAIL, 27 passed (ir: drop 0.898% on VDD; slew, lvs, routing pass); change order passes equiv, frozen and port_buffers, fails slew at SS (16 scan-enable pins, 323.5 ps); checks pass but flat hold in shift at FF (-4.5 ps), the lane's skew now 43.5 ps; the top's and the change order's runs were cut off by the end of the session with no verdict (runs/signoff-all-7.rst)
   * - ``signoff-all-8``, the lane's drop, the change order's slew and flat hold at the lanes' scan inputs, by hand
     - lane, top, change order
     - sign-off at every level; flat timing
     - +6.6 lane, +41.9 top
     - 0
     - +4.9 lane, +8.1 top at FF
     - 0
     - lane pass; top 24,185 M4.W.3 (tool row)
     - lane SIGNOFF PASS (drop 0.595%); top and change order SIGNOFF FAIL on levels alone (the lane's report not named; named, --only levels passes), drc open (tool row); flat timing passes (+5.2 ps at FF) (runs/signoff-all-8.rst)
   * - ``signoff-all-9``, the tops' whole runs with the lane's report named, by hand
     - top, change order
     - sign-off; project checks; hand-off views
     - +41.9 top, +35.7 change order
     - 0
     - +8.1 top, +7.4 change order at FF
     - 0
     - top 24,215 M4.W.3 (tool row)
     - top and change order SIGNOFF FAIL on ir alone (levels pass): with the lanes' own power now in the check, 3.34% on VDD and 2.77% on VSS against 2.2%; the project's checks and the hand-off views pass (runs/signoff-all-9.rst)
   * - ``signoff-all-10``, grid straps on the closed top, the change order again, by hand
     - top, change order
     - sign-off; project checks; hand-off views
     - +40.3 top, +34.1 change order
     - 0
     - +8.1 top, +7.4 change order at FF
     - 0
     - top 24,215 M4.W.3 (tool row)
     - top SIGNOFF OPEN (28 passed) and change order SIGNOFF OPEN (29 passed), drc open on its tool row alone; drop 1.85% on VDD and 1.62% on VSS with the lanes' power; project checks and hand-off views pass (runs/signoff-all-10.rst)
