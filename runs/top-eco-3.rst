Change order, reworked stage, trial on the rebuilt trunk top (top-eco-3)
========================================================================

The closed variant of the rebuilt top (runs/top-route-5.rst) did not exist
yet, so the reworked stage was tried on its routed trunk variant, with the
parasitics of sign-off's run on it (``build/top/signoff-base``), up to its
global route: ``eco/netlist.tcl`` and ``eco/eco.tcl`` run as ``make
top-eco`` runs them, as ORFS variant ``eco-trial``, four threads on CPUs 0
to 3.  A trial on a base that is not the closed one, and no detailed route:
its figures judge the stage, not the change order.

Changes to the stage, each from the misses of run top-eco-2:

- **Reuse of the base's gates.**  Both netlists are simulated on the same
  2,048 random patterns of registers, lanes and ports (a quarter at even
  odds, the rest biased so that wide AND and OR terms switch).  A net of a
  rebuilt cone whose patterns equal a database net's is taken from the
  database.  A kept register whose cone differs from the base's only in one
  new register for one removed one keeps the base's cone when the two agree
  with the removed register's state taken as the new one's; the removed
  register's loads then pass to the new one.  Matching by simulation is no
  proof: the ECO's equivalence is for sign-off's equiv check to judge.
- Event pins 16 tracks (0.768 um) apart, 34.6 um for the 46, since at 4
  tracks the router left 462 violations under them.
- A clock leaf ends with at most 20 registers and takes at most 8 new ones
  (review finding R17).
- Buffers that fed only a removed flop's scan input are swept with it; cells
  that drive an output port stand at its pin; repair_design runs on the
  changed nets (every other net held); repair_timing skips pin swaps and
  gate clones, which a held net refuses (ODB-0372).
- The loads handed from a removed register to a new one are taken through
  the removed register's own buffers, which stand where it stood; the
  buffers are swept.

From the stage's log::

    eco: base: 17980 placed cells, limit for added or moved cells 539
    eco: netlist: 45 new registers, 95 removed, 138 endpoints to rebuild
    eco: reuse: u_event_east.head_valid$_SDFF_PN0_/QN hands its loads to u_event_south.valid$_SDFFE_PN0P_/QN, and 1 endpoints keep the base's cone: events_empty$_SDFF_PN0_/D
    eco: reuse: 57 nets of the rebuilt cones taken from the database by simulation (18346 database nets, 640 netlist nets simulated)
    eco: event pins: 46 on M5 from 532.764 um, 0.768 um apart
    eco: 294 cells copied from the netlist, 45 of them registers
    eco: 705 cells swept
    eco: clock leaf clock_leaf_140_net: 6 new registers, 20 sinks now, 743.2 ps at SS
      (nine leaves in all, none over 20 sinks)
    eco: scan: 45 flops join the chain of scan_in[16] (clk) after 540.9, 5.8 um; 3467 flops now
    eco: cells: 322 added, 0 moved, 6 resized, 800 removed
    eco: clock tree: 10 cells removed, 0 moved or resized, 0 added
    eco: lanes moved: 0
    eco: added or moved: 328 of 17980 placed cells (1.82%), limit 539

Slack by interface (functional mode, ps; the base with sign-off's SPEF, the
ECO with global-route estimates on its changed nets and sign-off's SPEF on
the rest):

.. list-table::
   :header-rows: 1

   * - interface
     - base (routed trunk)
     - after the edits
     - after the stage's repair
   * - event outputs, setup SS
     - +195.8
     - -940.2
     - +75.6
   * - evt_ready, setup SS / hold FF
     - +97.2 / +3.8
     - -266.5 / +30.7
     - -28.5 / +12.8
   * - segment inputs, setup SS / hold FF
     - +139.2 / +20.6
     - +104.7 / +26.4
     - +104.7 / +26.4
   * - whole top, setup SS
     - +19.6
     - -940.2 (evt_valid)
     - -70.9 (events_empty)

Five trials on this base led to the list above, each changing what the
one before showed.  Without reuse the stage copies 466 cells (a count on
the placed database); with reuse of nets alone it copied 296, but
``events_empty``'s new last gate still stood between two far ends (-972 ps
after the edits) and repair stopped on ODB-0372.  With the removed valid
flag's loads handed over, ``evt_valid`` took the east stage's inverted flag
out to the east end and back (-1,044 ps).  With nets behind that flag kept
out of reuse, the removed flops' 14 scan-input hold buffers stayed in the
chain's new last link to ``scan_out[16]`` (-224 ps) and ``evt_valid``'s
gate stood halfway to the north band (-198 ps).  With both fixed the stage
read -139.2 ps after its repair, and with repair_design on the changed nets
the run above.  Two misses remain
at global route: ``events_empty`` (-70.9 ps), whose kept AND tree now
starts from the new stage's valid flag at the south centre and still runs
through the east stage's old buffer tree at the east end, and
``evt_ready`` into the new stage's valid flag (-28.5 ps, behind the delay
cell that its hold takes).  A sixth trial took the handed-over loads
through the removed flag's buffers: ``events_empty`` then passes, 313 cells
are added or resized (1.74%), the event outputs read +52.7 ps, and the
worst path is ``evt_ready`` into ``u_merge_root_out.spare_valid`` (-86.2 ps),
behind five hold delay cells that the stage puts on the ``evt_ready`` net
for all of its loads.  A seventh trial put those delay cells on the failing loads
alone (``TOP_ECO_PORT_HOLD_ON_LOADS=1``): ``evt_ready`` then reads
+23.5 ps, but its fan-out took 266 delay cells, the change grew to 570
cells (3.17%, over the 539 allowed) and the stage stopped at its limit
check, with ``events_empty`` at -59.7 ps.  The option stays off; a mix of
cells on the port's net up to what setup allows and on the loads after it
is not written.  Not done: the stage on the closed top, its
detailed route, the ECO's sign-off run, project checks and hand-off views.

On the closed top
-----------------

The stage then ran on the closed variant of the rebuilt top
(runs/top-route-5.rst, top-closure-3) with the parasitics of sign-off's
checks on it (``build/top/signoff-timing-5``), as ORFS variant ``eco``,
four threads on CPUs 7 to 10, with the flow of commit 3882f24 (hand-over
through the removed flag's buffers, port hold cells on the port's net)::

    eco: base: 20623 placed cells, limit for added or moved cells 618
    eco: reuse: u_event_east.head_valid$_SDFF_PN0_/QN hands its loads to u_event_south.valid$_SDFFE_PN0P_/QN, and 1 endpoints keep the base's cone: events_empty$_SDFF_PN0_/D
    eco: 1 removed register outputs handed to new registers, 5 loads moved
    eco: 294 cells copied from the netlist, 45 of them registers
    eco: 766 cells swept
    eco: clock leaf clock_leaf_140_net: 6 new registers, 20 sinks now, 742.3 ps at SS
      (nine leaves, none over 20 sinks)
    eco:   func  whole top            setup SS     23.0  hold SS     23.8  hold FF      6.1   (before)
    eco:   func  whole top            setup SS   -174.1  hold SS    -38.5  hold FF    -53.4   (after the edits)
    eco: hold: 9 delay cells
    eco:   func  event outputs        setup SS     51.6  hold SS     99.8  hold FF     56.6
    eco:   func  event ready          setup SS    -87.7  hold SS     75.4  hold FF     17.4
    eco:   func  into the event stage setup SS     51.0  hold SS     25.1  hold FF      9.6
    eco:   func  whole top            setup SS    -87.7  hold SS    -38.5  hold FF    -53.4   (after repair)
    eco: cells: 311 added, 0 moved, 4 resized, 861 removed
    eco: added or moved: 315 of 20623 placed cells (1.53%), limit 618

The change stays inside its limits (1.53% of cells, no lane moved, no clock
cell added, moved or resized).  At global route the worst setup is
``evt_ready`` into ``u_merge_root_out.spare_valid`` (-87.7 ps), as on the
trunk, and a hold miss of -53.4 ps at FF appears on
``g_readback[0].u_readback.data[2]``, a path that the change does not touch
and that passed on the base (+6.1 ps); it is read with placement
estimates on the nets whose loads moved, and its cause was not traced.
``runs/top_eco_south.png`` is the south centre of this database before
its detailed route (``make top-eco-placed-image``), new cells outlined in
red.

That first run's route (``make top-eco-route``, eight threads on CPUs 0 to
7) ended with 0 router violations after 736 s, but the placement check
after fill failed: repair had resized ``u_event_south.valid`` (a copied
cell) to SDFHx2 while the stage held the copied cells in place, and it
overlapped ``eco__22784_``.  The stage now legalises the copied cells with
the repaired ones (commit 4dae153), and ran again with eight threads
on CPUs 0 to 7, then ``make top-eco-route``.  The edits gave the same
counts (315 of 20,623, 1.53%).  The route::

    eco: detailed route: 780 s                     (0 violations)
    eco: after the route, extracted
    eco:   func  event outputs        setup SS     27.5  hold SS    104.1  hold FF     58.8
    eco:   func  event ready          setup SS    -56.3  hold SS    105.8  hold FF     43.2
    eco:   func  into the event stage setup SS     49.1  hold SS     30.0  hold FF     12.5
    eco:   func  segment inputs       setup SS    144.5  hold SS     53.2  hold FF     14.1
    eco:   func  segment ready        setup SS    320.9  hold SS    149.6  hold FF     68.2
    eco:   func  whole top            setup SS    -56.3  hold SS     10.6  hold FF      4.2

Routed and extracted in the stage's own session, the change order meets
hold everywhere (+4.2 ps at FF; the -53.4 ps read at global route came from
estimates) and the event outputs' and segment inputs' budgets, and misses
setup by 56.3 ps on ``evt_ready`` into the merge root's output stage,
behind the five delay cells that the stage put on the ``evt_ready`` net for
hold.

Sign-off's checks on the routed ECO (``signoff run signoff/pme_top_eco.toml
--only corners,parasitics,slack,clocks,electrical,routing -j 7``, out folder
``build/top/signoff-eco-timing``)::

    PASS  parasitics   3 of 3 items passed, 74 s
    FAIL  electrical   12 of 13 items passed, 74 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: evt_valid
    PASS  corners      11 of 11 items passed, 74 s
    FAIL  slack        32 of 33 items passed, 74 s
            fail setup/func/SS: -0.054454 ns (at least 0), evt_ready to u_merge_root_out.spare_valid$_SDFF_PN0_/D; 2 of 8489 endpoints miss, by 0.09714 ns in all
    FAIL  clocks       14 of 16 items passed, 146 s
            fail slew/func/TT: 79.331 ps (at most 60), u_event_south.data[42]$_DFFE_PP_/CLK; 120 of 3571 pins over
    PASS  routing      6 of 6 items passed, 220 s
    figures: wire_length_um=4.1479e+05 period_ns=1 setup_slack_ns=-0.054454 hold_slack_ns=0.004179

and the project's pin check on it (``make eco-pins``)::

    south: 84 pins in place
    PINS PASS: every pin on its side, every lane R0

Three misses are left.  Setup on ``evt_ready`` (-54.5 ps, 2 endpoints),
behind the port's hold cells.  ``evt_valid`` is driven by the copied AND
gate itself, with no port buffer, which sign-off's electrical check asks
for: the stage keeps the netlist's gate on the port and adds no buffer.
The leaves that took the new flops read 79.3 ps of clock slew at TT on 120
pins: with at most 20 registers on a leaf, the new flops at the south edge
still lie far from their leaf buffers, so R17's count limit alone does not
hold the slew; a limit on distance, or the reserve leaves of the clock plan
at the south centre, is the next step.  The router's two shorts of the
closed base lie in this database's rerouted area and are gone (routing
passes).  The [frozen] list of ``signoff/pme_top_eco.toml`` is still the
earlier build's; it was not generated again (``make eco-frozen``), and
frozen, the other checks, the project's checks and the hand-off views of the
ECO were not run.
