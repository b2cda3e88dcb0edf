Top sign-off, first whole run
=============================

``signoff run signoff/pme_top.toml -j 7 --out build/top/signoff`` on the
routed top of top-route-2 (then the configuration's only variant, now
``-D variant=base``), on CPUs 8 to 14, from 13:50 to 16:05 (8,095 s). The
bench of commit a1905a8 was used, whose power workload keeps ``clk`` at
1 ns while the automaton loads (``+steady_clock``).

The lane's ECO stage (lane-eco-2) wrote new hand-off views to
build/lane/views 15 minutes into the run. The checks from placement on
read the ECO lane's views; the top's GDS holds the lane's layout from
before the ECO, whose 22 swapped cells differ only in their threshold
implant.

Verdict::

    SIGNOFF FAIL pme_top (not signed off): 20 passed; failed: power, ir, drc; open: rtl, routing, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, design, size, structure, placement, grid, lvs, crossings,
equiv, parasitics, corners, exceptions, constrained, sdc, coverage, macros,
bench, gatesim, mutants (the top's draw) and goals.

Power and IR drop
-----------------

Both now compute, and both fail only on their stale pending rows, which are
removed::

    fail pending/period/clk: nothing fails under the pending row pme_top:power:period/clk: remove the row
    note: activity is counted from 214079 to 224344 ns of the run's 231639
    fail pending/run: nothing fails under the pending row pme_top:ir:run: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at TT, the top's own cells
     - 9.66 mW (clock 3.14 mW, leakage 0.05 mW)
   * - lanes' power
     - not counted: their Liberty views state none, and the lane had no
       power figure of its own when this ran
   * - static IR drop, bump array of the specification
     - 2.16% (15.1 mV), limit 5%

DRC
---

::

    fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (295.87, 140.12) in pme_top, (295.86, 140.12) in pme_top; stock blocks have none
    fail rule/V6.S.1-2-3: 33581 of 'Min. spacing between V6 : 45nm' at (182.73, 17.28) in pme_top, (182.18, 17.55) in pme_top, (182.05, 18.09) in pme_top and 33578 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    note: the deck ran on 356 of the die's 1776 windows; --seed draws others

The M4 markers are the routing check's spot. The V6 markers are the grid's
M2-to-M7 stacks in the bands and between the lanes: pdngen made
``via6_7_544_36_1_8_66_66`` with eight 32 nm cuts 34 nm apart. The lanes'
own M6-to-M7 connections already had a cut pitch of 78 nm and are clean.
The fill step of the top now rewrites that via definition to six cuts
46 nm apart inside the same metal (flow/top/grid_vias.tcl, from
flow/top/post_density_fill.tcl). A run on a copy of this database showed
the M6 and M7 shapes unchanged and the cuts respaced.

RTL comparison
--------------

points.txt holds 46 differing registers, 800 unmatched ones and 63 without
a partner. The differing ones are all in ``u_apb``: Yosys recoded its
three-state machine from two bits to three (``u_apb.state[2]`` exists only
in the netlist), and the RTL's unused fourth code has no image, so the
state and the request fields that it enables differ. The unmatched ones
follow registers that synthesis removed as constants: with eight lanes
``pin_supported`` is tied to 1, so bit 164 of each ingress entry, the
steering's ``segment_drop``, the dropped-segment counter and
``status_staged[3]`` are constant, and the comparison starts the RTL's
copies from free values. Both want a change ahead of synthesis (no state
recoding for ``u_apb``, and no register for a bit that the lane count makes
constant); neither was made in this pass, since the top would need a new
synthesis and placement.

Other misses
------------

The slack, clocks, electrical and routing misses are those of top-route-2,
unchanged (hold in every corner, worst -133 ps at SS in shift from
``scan_in[16]``; port skew 82.5 ps; clock slew 160 ps at TT; 165 slew pins
at SS). Their cause is the top's register tree, which the next build
(top-route-3) balances. Levels waits on a whole passing run of the lane,
and record on a passing run.
