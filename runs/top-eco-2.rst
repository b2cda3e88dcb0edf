Change order on the closed top (top-eco-2)
==========================================

The base is not signed off, so the ECO ran on the best routed top, the
closed variant of runs/top-closure-1.rst, with the parasitics of its whole
sign-off run (runs/top-signoff-3.rst): ``make eco-synth``, then ``make
top-eco TOP_ECO_CPUS=11-14 TOP_CORES=4`` (edits and global route) and ``make
top-eco-route`` on six threads.  Flow of commits 895de78 (closure) and
7331682 (the stage, with the route's retry).

Edits
-----

From the stage's log::

    eco: base: 17806 placed cells, limit for added or moved cells 534
    eco: netlist: 45 new registers, 95 removed, 138 endpoints to rebuild
    eco: event pins: 46 on M5 from 545.724 um, 0.192 um apart
    eco: 465 cells copied from the netlist, 45 of them registers
    eco: 766 cells swept
    eco: clock leaf clock_leaf_139_net: 24 new registers, 38 sinks now, 652.1 ps at SS
    eco: clock leaf clock_leaf_140_net: 18 new registers, 32 sinks now, 648.7 ps at SS
    eco: scan: 45 flops join the chain of scan_in[16] (clk) after 554.3, 5.8 um; 3467 flops now
    eco: cells: 475 added, 0 moved, 0 resized, 861 removed
    eco: clock tree: 8 cells removed, 0 moved or resized, 0 added
    eco: added or moved: 475 of 17806 placed cells (2.67%), limit 534

No lane moved and no clock-tree cell was added, moved or resized.  The
[frozen] exceptions are now generated from the two databases (``make
eco-frozen``); sign-off's frozen check passes on the routed ECO with them
(``--only frozen``, out folder ``build/top/signoff-eco-frozen``).

Route
-----

The first detailed route stopped in its second pass::

    [ERROR DRT-1231] Pin u_merge_root_out.spare\[27\]$_DFFE_PP_/SE does not have access point

a cell that the ECO did not touch.  The route now frees the nets of such a
pin and runs again; the second attempt freed three nets (one of them
clock_leaf_144_net) and finished after 4,354 s in all, with 462 violations
left after 64 passes: 181 end-of-line keep-out, 122 shorts, 54 metal
spacing, 47 end-of-line spacing, 36 cut spacing.  They lie at the south
centre, x = 520 to 560 um and y = 2 to 6 um, under the new event pins,
where the new stage's cells are packed against the south edge
(``runs/top_eco_south.png``, new cells outlined in red).

Timing
------

.. list-table::
   :header-rows: 1

   * - interface (func, ps)
     - base, sign-off parasitics
     - ECO, routed, own extraction
   * - event outputs, setup SS / hold FF
     - 217.1 / 64.2
     - 244.2 / 43.8
   * - evt_ready, setup SS / hold FF
     - 98.7 / 7.8
     - -26.0 / 56.7
   * - into the event stage, setup SS / hold FF
     - 98.7 / 12.7
     - 30.1 / 10.2
   * - segment inputs, setup SS / hold FF
     - 174.8 / 9.5
     - 185.6 / 7.9
   * - whole top, setup SS / hold FF
     - 46.6 / 7.7
     - -861.2 / -2.2

Sign-off's timing checks on the routed ECO (``--only
corners,parasitics,slack,clocks,electrical,frozen``, out folder
``build/top/signoff-eco-timing``) agree: setup -861.2 ps at SS on 29
endpoints, 84 slew pins over at SS (worst 1.81 ns at eco__22340_/D), 3
capacitance pins (93.7 fF at eco__22339_/Y), and clock slew 98.3 ps at TT on
38 pins of the leaf that took 24 of the new flops, which review finding R17
expected.

The setup miss is the rebuilt cone of ``events_empty``: an AND tree over
the merge stages' valid flags along the whole strip.  The stage placed its
two AND4 cells at x = 379.5 and 825.3 um and left the nets unbuffered (a
446 um net of 93.7 fF).  After the stage's repair the global-route estimate
read +41.6 ps for the whole top.  Read again with placement estimates, the
stage's database gives -1,340 ps on the same path and 77.3 fF of wire on
the 446 um net.  The stage estimated every net and then read sign-off's
SPEF of the unchanged nets, and read_spef drops the estimates of all nets:
the copied cones' new nets were left with no wire, so the stage's repair
never saw them.  Estimating from placement alone did not help (a start of
the stage read +24.5 ps the same way).  The stage now writes the estimates
as SPEF, cuts them down to the changed nets and reads them after sign-off's
with -increment; read so, the edited database gives -1,340 ps at
events_empty, -297.7 ps at scan_out[16] and -72.6 ps at
u_merge_root.u_skid_a.head[29], which its repair then sees.

Not done: a repair round on the routed ECO, the ECO's whole sign-off run,
its project checks and its hand-off views.

Second run, on the second closure result
----------------------------------------

With the corrected parasitics (commit 7331682) the stage ran again on the
closed top of run top-closure-2 (18,192 placed cells, limit 545), reading
the parasitics of sign-off's timing run on it (``build/top/signoff-timing-3``).
It now sees the cone, and stops at its own limit check before the route::

    eco:   func  whole top            setup SS  -1340.0  hold FF    -63.8   (after the edits)
    eco: hold: 78 delay cells
    eco: repair: 103 cells added or resized
    eco:   func  whole top            setup SS   -843.4  hold FF    -16.7   (after repair)
    eco: cells: 545 added, 0 moved, 23 resized, 901 removed
    eco: added or moved: 568 of 18192 placed cells (3.12%), limit 545
    Error: eco.tcl, 279 eco: the change order's limits are broken

Repair inside 1% of new buffers cannot carry an AND tree across 446 um, and
the delay cells for the new stage's hold take the change over 3%.  The cone
of ``events_empty`` is copied whole because one of its inputs changed; the
base already has that tree, buffered along the strip, and only its last
gate needs the new stage's flag.  Reusing the base's gates where the copied
cone matches them, and placing what is new beside its inputs, is the next
step; it was not started.
