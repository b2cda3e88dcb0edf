Top, third pass: a balanced register tree
=========================================

The first whole sign-off of the top (top-signoff-1) failed hold in every
corner, port skew, clock slew and slew, and flat timing failed hold at both
corners. All of it traced back to the top's own clock tree: the tree builder
left the top's registers 240 ps apart at SS, the strip's ends and the merge
tree's edges late and its centre early, while the lanes were balanced to the
registers' mean. This pass rebuilds the top from its placed database (the
placement of top-route-2, unchanged) in the ORFS variant ``tree``, on the
ECO lane's views (lane-eco-2), with eight threads on CPUs 0, 1 and 4 to 7
(``do-cts``, ``do-5_1_grt``, then the route, fill, final report and GDS).

Clock tree
----------

Placement-parasitic arrivals of the top's registers at TT on the routed
base, by position along the strip (100 um bins), showed the shape::

    x  100- 200 um:  186 flops, arrival min 588 mean 595 max 605
    x  400- 500 um: 1104 flops, arrival min 399 mean 461 max 599
    x  800- 900 um:  154 flops, arrival min 399 mean 421 max 462
    x 1000-1100 um:   92 flops, arrival min 484 mean 506 max 509

Four tree-builder settings were tried from the same placement on two
threads each (``do-cts`` only, about five minutes each):

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - registers at SS (ps)
     - hold buffers
   * - a
     - automatic clustering
     - 505 to 966
     - 4,276
   * - b
     - clusters of 16 within 30 um, no ``-repair_clock_nets``
     - 476 to 718
     - 3,083
   * - c
     - as b, with leaf balancing
     - 549 to 629
     - 3,539
   * - d
     - stock settings of the flow (30 within 50 um), with leaf balancing
     - 559 to 609
     - 3,695

Clustering changes little, so the fix is in the hook. post_cts.tcl now
measures each register clock net's mean arrival at SS and puts delay stages
(BUFx12) at its driver, up to the 95th percentile of the nets' means, in two
rounds (the second with the measured 22 ps a stage)::

    [INFO FLW-0977] clock tree: 120 register clock nets from 331.8 to 535.9 ps, to 526.3 ps by 593 delay stages on 113 nets
    [INFO FLW-0978] clock tree: a delay stage adds 21.8 ps at the leaves
    [INFO FLW-0977] clock tree: 120 register clock nets from 495.1 to 536.0 ps, to 526.3 ps by 79 delay stages on 79 nets
      slow: top registers 572.1 ps mean over 3534 (558.6 to 608.9), lane insertion 189.1 ps, spread 8.2 ps
      fast: top registers 366.4 ps mean over 3534 (347.7 to 405.0), lane insertion 107.5 ps, spread 25.1 ps

The hold buffers after the tree did not fall (3,695 against 3,105), because
most of them pad flop-to-flop and port paths shorter than the 8 ps
uncertainty and the 10 ps margin, whatever the skew. Two more changes went
into the same build:

- The lanes' own tree (built by the hook) had 275 um first branches, whose
  routed slew was 366 ps at TT and let the lanes drift between corners.
  Every branch longer than 100 um now gets evenly spaced repeaters.
- The functional SDC leaves the scan inputs without a hold budget, so the
  flow never padded ``scan_in`` paths, which missed by 133 ps in shift at
  sign-off. The hook now gives them the shift mode's minimum input delay of
  0 against the tree's mean arrival, in the flow only.

Global route
------------

The global-route stage now repairs 20% under the slew limit and 10% under
the capacitance limit (pre_global_route.tcl), since the routed bus to the
west lanes read 431 ps after a repair that met 320 ps on its estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - this pass
   * - overflow
     - 0
     - 0
   * - slew and capacitance repair
     - 22 buffers on 20 nets
     - 199 buffers on 264 nets, 42 cells resized
   * - hold endpoints found
     - 620, worst -86.3 ps
     - 884, worst -63.4 ps
   * - hold after repair
     - -7.8 ps (RSZ-0064), 55 buffers
     - +10.0 ps, 173 buffers
   * - setup after repair
     - +7.6 ps
     - +0.45 ps (``u_registers.response_rdata[0]``)
   * - wire length
     - 472,853 um
     - 477,515 um

Detailed route, fill and GDS
----------------------------

The detailed route took 17 passes and 1 h 43 min with the CPUs shared
(11,812 violations after the first, 0 after the last). The fill step
respaced the grid's V6 vias (top-signoff-1)::

    [INFO FLW-0990] grid vias: via6_7_544_36_1_8_66_66, 8 cuts 34 nm apart along X become 6 cuts 46 nm apart

The final report's own drop estimate over the M9 straps read 2.90%. The
routed, congestion and worst-path pictures in runs/ are this pass's.
