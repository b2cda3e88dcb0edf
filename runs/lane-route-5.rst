Lane: a register on a branch net of the tree moved to a leaf (lane-route-5)
==========================================================================

The lane's skew at SS (73.9 ps against the project's 50 ps, lane-signoff-5)
was read register by register on sign-off's extraction of the lane of
record (an sta session on ``checks/flat_load.tcl``, the lane alone): the
earliest register, ``contexts[2].u_context.next_beat[81]``, reads 179.8 ps,
21 ps ahead of the next one (200.9 ps), because the tree builder hung it on
a branch net (``clknet_5_24__leaf_clk_regs``) beside the eight leaf buffers
that the net drives, and a ``clkload`` dummy.  The latest registers are the
class table's gated groups (253.7 ps).  Without that one register the lane
reads 52.8 ps.

``flow/lane/post_cts.tcl`` was given a step that moves such a register to
the nearest leaf net that the same branch net feeds.  The lane was rebuilt
from its placement of record in its own work folder
(``LANE_WORK=build/ndr/lane``, eight threads on CPUs 0 to 7, ``make
lane-route`` then the flow's finish)::

    [INFO FLW-0966] clock tree: contexts\[2\].u_context.next_beat\[81\]$_DFFE_PP_ moved from branch net clknet_5_24__leaf_clk_regs to leaf net clknet_leaf_191_clk_regs, 5.8 um from its driver
    [INFO FLW-0967] clock tree: 1 registers moved from branch nets to leaf nets

Detailed route ended with 0 violations.  Sign-off's timing checks
(``signoff run signoff/pme_lane.toml -D stage=ndr --only
corners,parasitics,slack,clocks,electrical -j 7``)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.006915 ns (at least 0), u_fetch.end_node[0]$_DFFE_PP_/QN to u_match_fifo.entries[250]$_DFFE_PP_/D; 21 of 12078 endpoints miss, by 0.09808 ns in all
    PASS  electrical, parasitics, corners, clocks
    figures: period_ns=1 setup_slack_ns=-0.006915 hold_slack_ns=0.00762

and ``checks/flat_sta.sh skew --lane-alone`` on that extraction::

    lane      clk     5577 pins  insertion min  199.8 mean  223.2 max  252.7  skew   52.9 ps, over 50   (SS)
    lane      clk     5577 pins  insertion min  124.2 mean  135.7 max  152.7  skew   28.4 ps, within 50 (FF)

The move took the skew from 73.9 to 52.9 ps, still 2.9 ps over, but the
rerouted lane missed setup by 6.9 ps on the match-flag lookup (the lane of
record: +3.3 ps), where the lane's whole margin lies.  It is therefore not
the lane of record: the step stays in the script, off
(``LANE_CLOCK_BRANCH_MOVES = 0``), and the lane is built as before.  The
remaining 53 ps are the gated class-table groups against the free
registers, which the tree builder balances coarsely.
