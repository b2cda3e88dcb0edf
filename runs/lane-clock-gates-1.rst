Lane skew: clock gates fed from earlier tree nets, judged at the clock-tree stage (lane-clock-gates-1)
======================================================================================================

The lane's skew at SS is 73.9 ps against the project's 50 ps (release run
signoff-all-4, as lane-signoff-5).  This record reads where it comes from
and tries one remedy, in two forms, at the clock-tree stage.  Neither
helped, and no lane was routed with them; the reading shows that the
clock-tree stage's estimates do not see the lateness that the remedy was
to fix.

Where the skew lies
-------------------

An sta session on sign-off's extraction of signoff-all-4's lane
(``checks/flat_load.tcl``, the lane alone, func, SS) listed the rising
clock arrival at each of the 5,577 register clock pins with the net that
feeds it:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - arrival at SS
   * - on a branch net of the tree (``contexts[2].u_context.next_beat[81]``)
     - 1
     - 179.8 ps
   * - on the tree's leaf nets (free registers)
     - 3,016
     - 200.9 to 223.7 ps
   * - behind the 64 class-table clock gates
     - 2,560
     - 225.5 to 253.7 ps; group means 225.9 to 251.9 ps

Every gated register arrives later than every free one: each gate hangs on
a leaf net like a register, and its registers come after the gate and a
sub-tree of its own (two levels of BUFx8).  The 74 registers over 250.9 ps
(the second-earliest register plus 50 ps) are all in five class-table
groups, ``groups[16]``, ``[24]``, ``[31]``, ``[50]`` and ``[51]``.  With
the branch-net register moved (lane-route-5) the free registers span
22.8 ps, so the lane's skew is set by the gated groups.

Trial
-----

``flow/lane/post_cts.tcl`` was given a step, ``LANE_CLOCK_GATE_BALANCE``:
after the tree is built, each clock gate's clock pin moves to the tree net
whose arrival plus the delay from the gate's present net to its registers
lands nearest the free registers' mean, with the SRAM clocks' distance
penalty, measured on placement estimates and once more after the moves.
The lane's placement of record was taken to its clock tree in a work area
of its own with this step and the branch-net move on (eight threads,
placement byte-equal to the lane of record)::

    [INFO FLW-0968] clock tree: 3017 free registers at 215.2 ps on average (slow), 96 clock gates
    [INFO FLW-0969] clock tree: pass 1, u_fetch.u_class_table.groups\[26\].u_gate.u_icg from clknet_leaf_12_clk, its 24 registers 219.7 ps, expected 214.8
    ...  (53 gates moved in the first pass, 63 in the second)
    [INFO FLW-0969] clock tree: pass 2, u_fetch.u_class_table.groups\[26\].u_gate.u_icg from clknet_2_3_0_clk_regs, its 24 registers 235.3 ps, expected 219.2
    [INFO FLW-0970] clock tree: gated groups now 204.8 to 241.8 ps on average against 215.2
    [INFO FLW-0962] clock tree: register latency slow 228.3 fast 138.0

Register arrivals at SS on the clock-tree database, placement estimates
(an openroad session on ``4_cts.odb``; these estimates read later than
sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - clock-tree database
     - all registers
     - free registers
     - gated registers
   * - lane of record
     - 208.6 to 290.7 ps (82.1)
     - 208.6 (226.6 without the branch-net one) to 258.7 ps
     - 237.5 to 290.7 ps
   * - trial
     - 227.1 to 336.5 ps (109.5)
     - 240.8 to 336.5 ps
     - 227.1 to 325.9 ps

Cause
-----

Every gate chose its net alone, on arrivals measured before any move, so
dozens of gates near one another all went to the same few nets
(``clknet_leaf_12_clk``, ``clknet_leaf_3_clk``, then
``clknet_2_3_0_clk_regs``).  Their pins and wires loaded those nets, which
made the nets, and every register below them, later than measured: the
second pass found the gates 16 ps later than it expected and moved them
higher up, which loaded the upper nets in turn.  The greedy step does not
converge.

Second trial, and what the estimates miss
-----------------------------------------

A second form of the step (not kept in the script) moved one gate at a
time, latest group first, and kept a move only if the spread of every
register's arrival shrank, measured again after each move.  Its first
line shows why neither form can work as the hook measures::

    [INFO FLW-0971] clock tree: registers 205.6 to 226.0 ps, free ones up to 224.8 ps
    [INFO FLW-0972] clock tree: u_fetch.u_class_table.groups\[31\].u_gate.u_icg from clknet_leaf_16_clk: group 225.1 ps, registers now 205.6 to 225.6 ps
    [INFO FLW-0970] clock tree: gated groups now 210.3 to 225.1 ps on average against 215.2

In the clock-tree hook, whose estimates take every clock wire as M5
(``set_wire_rc -clock -layer M5`` in ``flow/lane/pre_cts.tcl``), the
registers spread only 20.4 ps and the gated groups sit among the free
registers, so one gate moved.  Sign-off's extraction of the routed lane
reads 73.9 ps (52.9 ps with the branch-net register moved), the gated
groups 25 to 30 ps later than the free registers.  The lane's routed
clock nets (``6_final.def`` of signoff-all-4, wire length by layer) lie
mostly below M5:

.. list-table::
   :header-rows: 1

   * - clock nets
     - M2
     - M3
     - M4
     - M5
     - M6
   * - tree nets (to the gates and the free registers)
     - 1,292 um
     - 1,656 um
     - 1,158 um
     - 1,056 um
     - 139 um
   * - the gates' own nets
     - 1,057 um
     - 1,409 um
     - 932 um
     - 232 um
     - 66 um

Only 8% of the gated nets' wire is on M5 or M6, against 22% of the tree's,
so the estimate takes the most off the gated sub-trees, which the tree
builder then balances as if they were on time.

What follows
------------

The first form of the step stays in the script, off (``LANE_CLOCK_GATE_BALANCE = 0`` in
``flow/lane/config.mk``): run again from the same placement with the
variable unset, which takes the same path as 0, the clock-tree database
came out byte for byte that of the lane of record (MD5
c6967c2b9e957b5c6b633cb6e11d1360).  The well-founded next attempt is on the estimate, not on the gates:
give the tree builder and the hook a clock wire RC that matches the
layers the lane's clock is routed on (or route the clock nets on M4 and
above, as the estimate assumes), so that the gated sub-trees' delay is
seen when the tree is balanced; any move of gates then has to count the
load that it adds.
