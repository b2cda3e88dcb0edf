Top sign-off on the balanced tree
=================================

``signoff run signoff/pme_top.toml -j 6 --out build/top/signoff`` on the
variant ``tree`` (top-route-3), on CPUs 0, 1 and 4 to 7, from 16:37, with
the ECO lane's views (lane-eco-2) and the pending list of commit dce3452,
to 19:07 (8,976 s).

::

    SIGNOFF FAIL pme_top (not signed off): 23 passed; failed: routing, slack, clocks, electrical; open: rtl, levels, record; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, design, size, structure, lvs, placement, equiv, crossings,
bench, grid, power, coverage, parasitics, corners, macros, ir, exceptions,
constrained, sdc, gatesim, mutants, drc and goals. Routing, clocks and
electrical fail only on pending rows that nothing fails under any more
(the M4 spot, port skew and the capacitance pin), and slack on a new setup
item; the rows are now removed or added, so the same results would read
SIGNOFF OPEN. That was not confirmed by another whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-1 (base)
     - this run (tree)
   * - setup, SS
     - +7.4 ps
     - -17.5 ps on 4 endpoints (57.2 ps in all), ``evt_ready``
   * - hold, SS / TT / FF, functional
     - -7.8 / -17.7 / -29.4 ps
     - -19.4 / -20.8 / -24.3 ps
   * - hold, worst in shift
     - -133 ps (``scan_in[16]``)
     - -24.3 ps at FF, same path as functional
   * - port registers over 50 ps from the mean
     - 33 of 216, worst 82.5 ps
     - none
   * - clock pins over 60 ps of slew at TT
     - 181, worst 160 ps
     - 83, worst 165.7 ps
   * - pins over 320 ps of slew, SS / TT / FF
     - 165 / 21 / 23, worst 431 ps
     - 72 / 5 / 3, worst 406.5 ps
   * - power at TT, the top's own cells
     - 9.66 mW, clock 3.14 mW
     - 14.18 mW, clock 7.65 mW
   * - static IR drop
     - 2.16%
     - 2.18% (15.3 mV)
   * - capacitance pins over
     - 1
     - none
   * - router check markers
     - 5 (M4, one spot)
     - none
   * - DRC
     - 33,581 V6 and 2 M4 markers
     - pass (356 of 1,776 windows drawn)

The tree did what it was built for: the port skew, the routing spot and
the capacitance pin pass, shift hold no longer misses by 133 ps, and the
slew pins fell by more than half. Hold and a few setup paths still miss by
up to 25 ps.

Hold and setup
--------------

The worst hold path at FF runs between two registers of the merge root,
both on leaves that the hook balanced. The capturing leaf's trunk passes
``wire9052``, a long-wire buffer that the tree builder's clock-net repair
put in, which reads 126 ps at FF once routed::

     3   10.3302    0.0224    0.1263    0.3269 ^ wire9052/Y (BUFx12f_ASAP7_75t_SL)
    30   28.0879    0.0211    0.0176    0.4419 ^ clock_delay_18213_0/Y (BUFx12_ASAP7_75t_L)
                    0.0276    0.0060    0.4478 ^ u_merge_root.u_skid_a.head[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The launching leaf reaches its register at 336 ps. At the clock-tree stage
both were within a few ps of each other on placement parasitics, with the
M5 clock-wire estimate. The setup miss has the same cause from the other
side: ``u_event_east``'s registers are clocked at 495 ps at SS, 106 ps
before the mean arrival that ``evt_ready``'s 450 ps budget counts from,
and hold repair put two buffers (78 ps) on that input.

The leaf balancing is therefore right on the estimate and off by up to
100 ps on the routed trunks. The next step is a stage on the routed
database that measures each leaf net on sign-off's SPEF, moves the delay
stages to match (a buffer change on a clock net, so a small reroute), and
then pads the remaining hold paths, as the lane's ECO stage does for setup.

Cost
----

The delay stages more than doubled the clock's power, from 3.1 to 7.6 mW
at TT, and took the top to 22,739 placed cells. A rebalance on the routed
database can put fewer, smaller stages where the routed trunks need them.
The lanes' power is not in these figures (their Liberty views state none).
