Closure repair round on the rebuilt closed top (top-repair-1)
=============================================================

The closure stage's route on the rebuilt top (runs/top-route-5.rst,
top-closure-3) left two M2 shorts in the south band, and the project's flat
timing read hold misses at FF that sign-off on the top alone does not read.
This run adds a repair round to the closure stage
(``flow/top/closure_repair.tcl``, ``make top-closure-repair``; ``make
top-closure`` and ``make top-closure-resume`` now end with it) and runs it
on the closure's own routed database (``closed/6_0_closure.odb``), eight
threads on CPUs 0 to 7, with the flow of commit 3f68454.

Flat timing first
-----------------

``checks/flat_sta.sh timing`` had read hold misses of 18.2 ps (func) and
19.7 ps (shift) at FF on registers fed by ports (``evt_ready`` into the
east event stage, ``scan_in[2]`` into lane 1), where sign-off on the top
alone reads +6.1 ps.  The cause is the port budgets: the SDC counts them
from the register nearest the mean clock arrival, and flat, every lane
register joined that mean, so the reference pin moved about 85 ps ahead
of the east event stage's clock.  Sign-off times pme_top with each lane as
a block, whose registers are no sinks of the top's tree.  The flat check
now reads the top's SDC with the lanes' registers left out of that mean
(commit 53e102e); it picks ``u_merge_west.u_skid_b.head[23]`` as the
reference for ``clk`` where sign-off, with three corners loaded, picks
``g_readback[0].u_readback.data[22]`` (``pclk``: the same register), so a
few picoseconds of difference on port paths remain possible.  On the
closed top before this round (sign-off parasitics of
``build/top/signoff-timing-5``, FF)::

    func   fast  hold  WNS     -3.3 ps  TNS         -7.2 ps
    func   fast  hold  across a lane boundary     -3.3 ps at g_leaf[3].u_merge_leaf.u_skid_b.head[7]$_DFFE_PP_/D
    shift  fast  hold  WNS     -3.3 ps  TNS         -7.2 ps

The five misses run from lanes 4 to 7's match FIFOs into the south band's
east merge leaves (``g_leaf[2]``, ``g_leaf[3]``), the clock tilt of
runs/top-route-5.rst.  The flat session lists every top endpoint under
4 ps (15, with ten read-back data registers fed by lanes 1, 3 and 4), and
``checks/flat_hold_list.sh 4 8`` turns them into
``flow/top/closure_flat_hold.txt``: one BUFx2_ASAP7_75t_L delay cell
(about 8 ps at FF) on each of those loads.

The round
---------

From ``6_0_repair.log``::

    repair: 2 router violations in 6_0_closure_drc.rpt
    repair: 15 delay cells for flat hold
    repair: Short on M2 at (689.8630, 5.7060): nets _00503_, close_hold_net_11891, 2 pins of nearby cells
    repair: Short on M2 at (689.7550, 7.0920): nets _00561_, _05341_, 6 pins of nearby cells
    repair: wires of 9 nets removed
    [INFO DRT-0199]   Number of violations = 87.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    repair: detailed route: 1254 s
    repair:   func  setup SS     22.8  hold FF      6.1  (events_empty$_SDFF_PN0_/D; u_event_east.ready$_SDFF_PN0_/D)

The first attempt took every net with a pin on a cell within 3 um of each
short off as well (612 nets): the router stayed at 108 violations from its
seventh to its ninth pass in that corner, which the closure's 2,157 delay
cells crowd, and was stopped.  With the shorts' own nets alone (halo 0, now
the default) it ended clean after 11 passes in 21 minutes.  Setup and hold
on the top alone (OpenROAD, its written and read extraction) are those of
the closure (+23.0 / +6.1 ps).

The database is ``closed/6_final.odb``; its sign-off run is
runs/top-signoff-5.rst.

Project checks on the repaired database
---------------------------------------

With sign-off's layout and parasitics of runs/top-signoff-5.rst and the
lane's of lane-signoff-5 (``make check-flat-timing``, one thread on CPU 7)::

    func   slow  setup WNS      3.3 ps  TNS          0.0 ps
    func   slow  setup across a lane boundary     87.8 ps at g_lane[5].u_lane/bus_data_q[114]$_DFFE_PP_/D
    func   slow  hold  WNS     14.5 ps  TNS          0.0 ps
    shift  slow  setup WNS    431.4 ps  TNS          0.0 ps
    shift  slow  hold  WNS     14.5 ps  TNS          0.0 ps
    func   fast  setup WNS    278.9 ps  TNS          0.0 ps
    func   fast  hold  WNS      3.9 ps  TNS          0.0 ps
    func   fast  hold  across a lane boundary      3.9 ps at g_leaf[0].u_merge_leaf.u_skid_b.spare[33]$_DFFE_PP_/D
    shift  fast  setup WNS    652.6 ps  TNS          0.0 ps
    shift  fast  hold  WNS      3.9 ps  TNS          0.0 ps
    FLAT PASS: timing at slow fast

(The worst setup at SS, +3.3 ps, is the lane's own, as in lane-signoff-5.)

Flat timing across both levels passes in both modes at both corners.  The
clock skew check (``make check-clock-skew``) is unchanged by the round and
still fails::

    lane      clk     5577 pins  insertion min  179.8 mean  224.0 max  253.7  skew   73.9 ps, over 50
    top_own   clk     3531 pins  insertion min  640.0 mean  700.6 max  769.0  skew  129.0 ps, over 100
    flat      clk    48147 pins  insertion min  568.3 mean  638.3 max  769.0  skew  200.8 ps, over 100

(all at SS; at FF the lane reads 41.3 ps, the top's own 82.3 ps and flat
104.6 ps).  Scan shift through all 18 chains, Vt mix (top 6.9% SLVT),
utilization (5.4% of the top's free core), pin sides and the cell count
(20,646 with the lanes, 3,394 hold and delay cells) pass on this database
(``make check-scan check-vt check-utilization check-top-pins check-cells``).
