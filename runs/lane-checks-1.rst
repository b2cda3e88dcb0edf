Own checks on the routed lane
=============================

The project's own checks were run on the lane's routed database and netlist
(``build/lane/results/asap7/pme_lane/base/6_final.*``, the run of
``lane-route-1``, before the ECO stage), pinned to CPUs 12 to 14.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - scan shift through every chain
     - ``checks/scan.sh --expect "2245 2245" 6_final.v``
     - SCAN PASS: 2 chains, lengths 2245 and 2245, 4,490 of 4,490 scan flops
   * - Vt mix
     - ``VT_INPUT=6_final.odb openroad checks/vt_mix.tcl``
     - VT PASS: SLVT 3.3% of 23,520 cells
   * - four-state reset simulation
     - ``checks/xreset.sh --lane 6_final.v``
     - XRESET PASS: control outputs known (01100) after each reset
   * - utilization
     - ``UTIL_ODB=6_final.odb openroad checks/utilization.tcl``
     - UTIL PASS: 3,479.5 um2 of cells over 6,641.3 um2 left by the macros,
       52.4%

The printed lines::

    2 chains, lengths 2245 2245, 4490 of 4490 scan flops
    SCAN PASS
    VT PASS: SLVT is 3.3% of the cells, within 32%
    pme_lane: 23520 cells, 3479.5 um2, over 6641.3 um2 (core 13008.3 less macros 6367.0): 52.4%
    UTIL PASS: 52.4% within 70%
    2465.2 ns: rst_n released, control outputs 01100, 0 errors so far
    XRESET PASS: pme_lane (netlist)

Not run here: flat timing and skew across the hierarchy, which
need the top's routed database and both sign-off runs' parasitics.
