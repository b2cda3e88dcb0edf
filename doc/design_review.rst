Design review
=============

The review was made on the plan, before any design work, by readers who had
no part in it and were given only the statement of work and the plan, and
the table keeps its result.  Each finding was shown with a failing case, and
its fix is part of the specification.  A later change to the architecture is
reviewed in the same way and adds its rows here.  R12 to R16 come from a
second reading of the plan and the requirements, made after the first full
pass, and each was run as a directed test on the design as it then stood.
R17 to R19 come from a reading of the clock plan, made after the first full
pass, and were worked through on the lane's timing view and on the
databases and reports of run top-clock-1.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A source sends a 24-segment packet whole.  Its segments fill all 16
       slots of lane k with one flow, which only one context can scan, at
       about 260 cycles a segment.  The next beat for lane k waits for a
       credit and holds up the stream for every lane, and the block falls to
       about 5.6 Gb/s.  Even packets of 16 segments cap it at 2 bytes a
       cycle.
     - serious
     - The source interleaves flows segment by segment.  The rates are
       promised with at least four flows waiting in every lane, and the
       single-flow and packet-ordered rates are stated as such in the
       interface document.
     - test=workload (interleaved, goal ``lane_gbps``), test=peak (goal
       ``lane_peak_gbps``), test=packet, which prints its rate
   * - R2
     - The host clears enable to reload under traffic.  That only stops
       dispatch, so running contexts scan for 260 to 520 more cycles while
       new nodes land.  The saved flow entries of the old automaton then
       index the new one, and no status bit shows that the lanes are idle.
     - serious
     - Automaton writes end with ``apb_pslverr`` and write nothing unless
       enable is 0 and STATUS.idle is 1.  Setting enable after a reload
       sweeps the flow memory to the root, and matches that span a reload
       are lost.
     - test=reload: a write under traffic gets ``apb_pslverr`` and changes
       nothing, then disable, wait for idle, reload and enable, after which
       events follow the model of the new automaton
   * - R3
     - A segment ends on a transition.  The match flag of the node it entered
       is seen only by a fetch of that node, so every segment spends one
       more fetch.  Without hops 64 bytes take 65 turns (63.0 Gb/s), and with
       a\ :sup:`63`\ b patterns they take 129 fetches, 0.496 byte a cycle,
       under the half byte promised.
     - minor
     - A transition flag is saved with the node, and the next segment's first
       fetch raises the pending event.  Only a ``seg_eof`` segment spends the
       extra fetch.
     - test=peak and test=worst, which print bytes a cycle, and test=short,
       which checks the offset of a match on the last byte of a segment that
       is not the flow's last
   * - R4
     - With ``LANES`` = 6, flow IDs 3,072 to 4,095 map to slots 512 to 682,
       which do not exist, and their segments are lost with no count or
       error that the source can see.
     - minor
     - The supported flows are 512 x ``LANES``, a rule on the source.  ID
       gives ``LANES``, and segments of other flows are dropped and counted
       in DROPPED_SEGMENTS.
     - test=counters reads ID and the drop counters.  With ``LANES`` = 8
       every ID is supported, so the drop is exercised only if ``LANES``
       becomes 6.
   * - R5
     - The host writes NODE_WORD0 to NODE_WORD2, a core reset comes, and the
       host writes NODE_WORD3 and NODE_COMMIT.  The node is written as
       {0, 0, 0, word 3} with OKAY.  In a second case the core applies a
       request and raises its acknowledge, a core reset clears the
       acknowledge, and after release the core sees the request still high
       and applies it again.
     - serious
     - Each staged word has a valid bit, cleared by a reset of either domain
       and by every commit.  A commit with a word missing writes nothing and
       ends with ``apb_pslverr``.  After its reset the core side takes no
       request until it has seen the request low.
     - test=core_reset and test=apb_reset, each in the middle of a node load
   * - R6
     - A core reset comes after beat 1 of a segment.  After release the
       source offers beat 2, which the top takes as a segment start, so it
       reports offsets 32 bytes off and scans stale rows.
     - serious
     - ``seg_offset`` counts 16-byte beats in 18 bits, so each beat says
       where it belongs.  After a core reset the steering stage drops beats
       until one has ``seg_offset[1:0]`` = 0, and counts them in
       DROPPED_BEATS.
     - test=core_reset, with the reset between beats of a segment
   * - R7
     - ``rst_n`` falls between edges while ``seg_valid`` and ``seg_ready``
       are high.  The ready register resets only at the next edge, where it
       is still 1, so a beat is handed over into reset.  ``evt_valid`` does
       the same, and so does ``apb_pready`` under ``presetn``.
     - serious
     - Each of the three is ANDed after its register with the internal
       reset.  Since R15 that reset asserts on a clock edge, the edge at
       which the logic behind the port enters reset.
     - test=core_reset and test=apb_reset assert the reset between edges
       with valid high, and a testbench assertion checks that no handshake
       completes in reset.  The four-state reset simulation finds no control
       output unknown after reset.
   * - R8
     - In an 8 um north band the bus, staged by quarters, is doubled over
       lanes 2 and 3, about 380 wires against 218 usable M4 and M6 tracks.
       The south band is near its limit too.
     - serious
     - The north band is 16 um and the south band 10 um, in a strip of about
       1,100 x 147 um at 7.5:1.  The centre register feeds lanes 2 to 5 and
       one repeater a side feeds the outer lanes, so each stretch carries one
       copy of the bus.
     - The top's global route overflow and congestion map, for both bands
   * - R9
     - The rule "the lane count nearest 208,000 cells" picks seven lanes as
       soon as a lane is about 7% over its estimate.  At 25,700 cells, seven
       lanes give 195,900 and eight give 221,600.  Seven breaks the merge
       tree of pairs and the 7.5:1 strip.
     - serious
     - ``LANES`` is 8, or 6 only if six lanes come nearer 208,000, which
       needs a lane of more than about 27,000 cells.  Seven is not used, and
       a six-lane outline is redrawn.
     - The first synthesis cell count in runs/, with the ``LANES`` decision
   * - R10
     - At 52% utilization from the synthesis area the lane is about 104 to
       107 um wide, too narrow for the 104.9 um bank row and its edges, and
       too low for a bank over the flow memory (117.6 um).
     - minor
     - Utilization is the cell area at synthesis over the area that the
       macros leave.  The macros set a floor, and when it wins the resulting
       utilization is recorded against 52%.
     - The lane floorplan script's utilization report
   * - R11
     - The ECO removes the east output stage.  Its clock leaf buffers are
       left with no sinks, while the clock tree is frozen.
     - minor
     - The east stage's flops and reset synchroniser, and any leaf left
       without sinks, are the ECO's only removals, listed under its
       ``[frozen]`` exceptions with that reason.
     - The ECO sign-off's frozen check
   * - R12
     - A flow sends a full segment with ``seg_eof`` = 0 whose last byte
       completes a pattern.  The lane sees a node's match flag only when it
       fetches the node, so the event waits in the saved transition flag for
       the flow's next segment.  If the sender pauses it is late, and if the
       host reloads first, the sweep clears the flag and the match is lost
       although it was complete.
     - serious
     - Each lane keeps a copy of the 1,024 match flags in flops, written with
       every node.  A segment that ends on a transition looks its last node
       up there in the cycle after F3 and raises the event at once, so the
       saved flag is always clear.  A flow's last segment keeps its extra
       fetch, and no fetch is added elsewhere.
     - test=review, part last_byte, and test=reload, whose matches on a
       segment's last byte before the reload are now expected
   * - R13
     - The receiver holds ``evt_ready`` low while events wait in the lanes'
       FIFOs and the merge tree.  The host clears enable, and STATUS.idle
       reads 1 because no context is busy.  The host loads a new automaton,
       and the queued events leave afterwards with node numbers that it now
       reads against the new one.
     - serious
     - A lane's ``idle`` also needs its event FIFO and segment-end lookup
       empty, and the top ANDs into STATUS.idle a flag that no merge node or
       output stage holds an event, sampled after the lanes' idle.
     - test=review, part idle_events
   * - R14
     - A core reset of 3 ns falls just after a ``pclk`` edge while a counter
       read waits for its acknowledge.  A reset level sampled in ``pclk``
       would never show it, and the APB side would wait for ever.
     - serious
     - The APB side's copy of the core reset is cleared by ``rst_n`` itself,
       so it holds for at least two ``pclk`` edges however short the reset,
       and the access ends with ``apb_pslverr``.  The design already had
       this, and the interface document now says so.
     - test=review, part short_reset
   * - R15
     - ``rst_n`` falls inside the setup window of running flops, and the
       internal reset, asserted asynchronously, reaches their D inputs through
       the synchronous reset logic.  Some address flops of a node write take
       the reset and the write enable does not, so a kept node bank is
       corrupted.  ``seg_ready`` likewise falls in mid-cycle.  Zero-delay
       simulation and STA both miss it.
     - serious
     - Two plain flops follow each reset synchroniser, and only their output
       drives synchronous resets and the port gates, so the internal reset
       asserts on the second edge.  ``seg_ready``, ``evt_valid`` and
       ``apb_pready`` fall on the edge at which the logic behind them enters
       reset.  The clocks must run during reset.
     - test=review, part reset_edge, checks at the ports that ``seg_ready`` and
       ``evt_valid`` move only on ``clk`` edges, and the four-state reset
       simulation checks the same for all four control outputs
   * - R16
     - The domain and reset of CTRL.enable were open.  Held in ``pclk``, an
       APB reset would stop matching; held in ``clk``, a core reset leaves
       the lanes taking segments and dispatching none until the host acts.
     - minor
     - CTRL.enable is held in the core domain and cleared by ``rst_n`` only.
       An APB reset leaves it, and the host must set it again after a core
       reset.  The design already worked so, and the interface document now
       states it.
     - test=review, part enable_domain
   * - R17
     - The change order's 45 flops join the leaves beside the reserve, whose
       room the plan counts in registers (24 leaves with 277, so 203 to
       spare).  To slow them toward the mean, the sizing left 15 of those
       leaves on a BUFx2, ten of them with 14 or 15 registers, and it read
       their slew on estimates that give every clock net the M6 and M7
       resistance, although leaves route on M1 to M3.  On a copy of the
       clock-tree database of top-clock-1, five more flops on each of the
       eight BUFx2 leaves with 15 registers take their clock slew from 39
       to 43 ps to 51 to 56 ps at TT, and to 75 to 81 ps at SS against the
       sizing's own 75 ps.  In that run the worst clock slew at TT rose by
       4.6 ps from the clock tree to global route.  The ECO stage joins each
       flop to the nearest leaf with fewer than 38 sinks, a limit set for
       the tree variant's leaves of 30, so on the trunk it can put 23 flops
       on one leaf such as ``clock_leaf_134``.  That leaf then reads 90.8 ps
       at TT against the 60 ps limit, and its 15 merge-root registers are
       clocked 22 ps later at TT and 17 ps later at FF, more than the 10 ps
       of hold margin that repair leaves.
     - serious
     - The leaves beside the reserve keep at least a BUFx4, which reads
       33 ps at TT with 20 registers on the same copy, and leaf nets are
       estimated with M2 and M3 resistance.  The plan states the ECO's join
       rule: at most 20 registers on a leaf, so that the 45 flops spread
       over at least nine leaves, and no clock pin over 60 ps at TT after
       the join.  The ECO stage's limit and its ``[frozen]`` list move to
       the trunk base, where the east stage empties seven leaves and
       ``clock_branch_32`` above them.
     - The ECO stage on the trunk's routed database, which stops when a
       joined leaf passes 20 registers, then the clock report at TT and the
       ECO's sign-off (clocks, slack, frozen).  Run top-eco-4: the 45 flops
       on 14 leaves, BUFx2 leaves to 15 registers, the rest to 20; sign-off's
       clocks (55.4 ps of clock slew at TT at worst), slack and frozen pass
   * - R18
     - The lanes are balanced at their pin plus ``max_clock_tree_path``
       (189.1 ps at SS, 107.5 ps at FF), the latest clock pin in the lane.
       The same view gives ``min_clock_tree_path`` as 112.2 and 57.9 ps.
       At global route of top-clock-1 the lanes' pins arrive at 433.9 ps at
       SS, so their clock pins run from 546 ps, 52 ps before the top's
       earliest register (598 ps), to 623 ps.  The spread with the lanes is
       then 110 ps at SS and 73 ps at FF, not the 57 and 39 ps stated, and
       the lanes' clock pins do not lie within the top's range.  The lane's
       500 ps port budgets count from its mean arrival, inside that span, so
       the even split of the cycle between the levels does not hold.  The top
       catches lane outputs later than the lane assumed, and the hold
       endpoints that repair listed at global route were, but for one scan
       input, registers that catch lane outputs (read-back data, merge-leaf
       skid registers, a bus-stage credit).
     - minor
     - The lane flow writes its mean register arrival at each corner with
       its views, and the delay stages balance the top's registers against
       that, the arrival from which both levels' budgets count.  The clock
       report and the specification give the lanes' span from the minimum
       to the maximum path.
     - The top's clock report, with the lanes' earliest and latest clock
       pins at SS, TT and FF, and sign-off setup and hold in func on the
       lane ports at SS and FF.  Run signoff-all-10 (``make
       check-clock-skew``, ``make check-port-paths``) on the closed top's
       layout: the lanes' clock pins run 627.4 to 696.9 ps at SS, 474.9 to
       518.9 ps at TT and 389.8 to 425.8 ps at FF, 25 to 28 ps after the
       top's own registers on average, and the specification (Clock tree)
       gives both ranges; sign-off's func slack on the lane ports is +173.1
       ps of setup at SS and +62.5 ps of hold at FF at the lane inputs,
       +23.0 ps of hold at FF from a lane output
   * - R19
     - Neither the spread nor the insertion shows what 5% OCV takes.  A port
       budget counts from a register near the mean arrival, and that
       reference gets no common-path credit.  At global route of
       top-clock-1, ``evt_ready`` to ``u_event_east.head[14]`` keeps 17.3 ps
       at SS, with the reference ``u_bus_centre.bus_out[149]`` at 666.7 ps
       late and the capture at 589.0 ps early.  About 63 ps, 10% of the
       630 ps insertion, goes to OCV on every port path, and the tree
       variant missed this input by 17.5 ps at sign-off.  Between the bands
       the two trunks share only the 104 ps up to the split.  At the clock
       tree stage ``u_core_reset.stage4`` (north) to
       ``u_event_east.spare_valid`` (south) carries 556 and 473 ps of
       separate clock, about 51 ps of OCV against 11.9 ps of common-path
       credit, and keeps 11.2 ps.
     - minor
     - The plan states both costs, about 10% of the insertion on each port
       path at SS and 5% of the separate clock between the bands, and the
       port budgets and the long paths between the bands are checked with
       them.  Each delay stage adds up to about 2 ps to every port path at
       SS, so the stage count follows the lower target of R18.
     - Sign-off setup in func at SS on the routed trunk, for the port paths
       and the paths between the bands.  Run signoff-all-10 (``make
       check-port-paths`` on the closed top's sign-off run): the worst input
       port path keeps +50.4 ps (``evt_ready`` to ``u_event_east.head[6]``),
       the worst output port path +193.4 ps, and the endpoints whose worst
       path runs between the bands +562.8 ps; the specification (Timing targets)
       states both costs.  The script reads one worst path for each
       endpoint, so a path between the bands that is not its endpoint's
       worst is not in that figure

Found sound
-----------

The readers worked the following through and found no fault:

* the node word and the child formula, with children at consecutive indices
  in class order and a 16-bit popcount,
* the failure-hop bound of one hop for each consumed byte over a flow, which
  at most doubles the fetches,
* the four-stage loop at SS with the 10% SRAM derate, F1 about 0.45 ns, F2
  about 0.67 ns and F3 about 0.8 ns, against 1.0 ns less 30 ps,
* the segment buffer of 16 slots of 64 bytes in two 64x64 macros, and the
  flow memory of 512 16-bit entries in one 128x64,
* 16 credits for each lane, which cover the running contexts, a choice of
  waiting flows and the credit loop,
* the order of each flow's events, since a flow is in one lane and one
  context at a time and the FIFOs and merge nodes keep their order
  (test=backpressure),
* the top's pin counts against its edges,
* the wire from the merge root to the east output stage, about 500 um and
  0.47 ns,
* the size of the ECO, 100 to 190 cells against 3% of the top's cells,
* the lane's static IR drop, well under 0.8%,
* the loop's independence of SLVT cells,
* the trunk's spans, 61 um apart on M6 at about 5 ps each where M2 would
  cost 19 ps, with three repeaters on each 2p span and one on each p span
  as the trunk script rounds them, so that every north tap is eleven
  buffers from the pin,
* the span down the centre channel to the south trunk's foot, the only
  trunk span over 65 um, which stays on M7 at global route (132 um of its
  guide),
* a full leaf of 20 registers and 80 um of wire, about 24 fF, which a BUFx8
  drives with a 30 ps transition at TT,
* the delay stages, four at each of the seven north heads and one ahead of
  the south trunk, which leave both sides within 9 ps of the lanes at SS
  and 3 ps at FF, under half a stage,
* the count of the reserve leaves, 24 with 277 registers and so 203 places
  before one reaches 20,
* the clock power, 3.9 pF switched at 0.7 V and 1 GHz for 1.9 mW,
* the clock sinks, since the top has no clock gate and every load that the
  trunk script takes off ``clk`` is a flop or a lane pin, while the lanes'
  gates take ``scan_en``, so the lane's insertion is the same in both modes,
* ``pclk``, which is asynchronous to ``clk`` and needs no balance against
  it, with none of its 91 clock pins over 60 ps at TT,
* the port registers, at most 31 ps from the mean at SS at global route
  against the 50 ps that sign-off allows at 1.0 GHz,
* the shift mode, which uses the same tree with both clocks at 10 ns and
  chains that stay within one domain.
