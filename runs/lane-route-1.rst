Lane, clock tree and routing
============================

The lane was rebuilt from synthesis with the changed event FIFO, then taken
through the clock tree, global and detailed routing, fill and GDS on CPUs 0
to 7 with 8 threads. Timing in the flow is at SS for setup and at SS and FF
for hold, with 5% OCV, 10% on the SRAMs, 30 ps of setup and 8 ps of hold
uncertainty, and the flow's own hold margin of 10 ps.

Placement after the FIFO change
-------------------------------

Synthesis gave 21,884 cells (9,168 um2 with the macros). The FIFO change
took 49 ps off the evt_ready path, which is still the worst one but no longer
close::

    Placed lane timing
    worst slack max 67.3
    tns max 0.0
    worst slack min -6.7

The worst hold paths before the tree run from bus_data_q into the segment
buffer's write data (-6.7 ps at FF).

Clock tree
----------

The tree is built for the 4,490 flops and 64 clock gates alone. The seven
SRAM clock pins (ten with the register files' wclk and rclk) are taken off
the net before clock_tree_synthesis and hung on the register tree after it,
each through its own BUFx4 placed next to the macro's clock pin. The hook
picks for each SRAM the tree net whose arrival, plus the measured delay of
the buffer and its wire, is nearest 60 ps ahead of the register mean at SS.
Clock wires are estimated on M5 (set_wire_rc -clock -layer M5). Timing repair
runs in the hook after the SDC is read again with the tree built, so that the
port budgets count from the mean arrival.

The first tree hung each SRAM on a leaf-level net with an assumed 20 ps for
the buffer. The buffer and its wire took 70 to 108 ps, so the banks were
clocked with the registers and the register files 33 to 41 ps after them::

    [INFO RSZ-0046] Found 1023 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1460 hold buffers.

The hook now measures each SRAM's arrival once and moves its buffer to the
net that then meets the target::

    [INFO FLW-0964] clock tree: u_fetch.node_banks\[0\].u_bank.u_ram from clknet_1_1__leaf_clk (tree 109.8 ps, buffer and wire 74.4 ps, target 181.4)
    [INFO FLW-0964] clock tree: u_flow_state.u_flow_ram.u_ram from clknet_0_clk (tree 73.4 ps, buffer and wire 101.8 ps, target 181.4)
    [INFO RSZ-0046] Found 916 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1160 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs with the registers
     - SRAMs clocked ahead
   * - register latency, SS and FF
     - 243.0 and 138.1 ps
     - 251.6 and 141.9 ps
   * - banks against the register mean, SS
     - -1.9 to +4.6 ps
     - -27.3 to -23.1 ps
   * - register files against the mean, SS
     - +33.4 to +40.6 ps
     - -40.4 to -36.1 ps
   * - flop arrivals, SS (FF)
     -
     - 210.1 to 273.3 ps (121.0 to 152.1 ps)
   * - setup WNS before and after repair
     - -39.8, +2.4 ps
     - +31.5, +31.5 ps
   * - hold endpoints repaired, buffers
     - 1,023, 1,460
     - 916, 1,160

The advance reached 23 to 40 ps at SS and 17 to 25 ps at FF against the 60
ps asked, because the buffer and its wire take longer from an earlier net
than the single measurement predicts. Most of the remaining hold buffers are
not at the SRAMs. Of the 1,160, 720 drive a scan flop's SI and 73 more extend
those chains, since adjacent flops of a chain sit on different leaves of the
tree. We kept this tree: no chain is longer than two or three buffers, and a
deeper SRAM advance would not reach the scan hops.

The -39.8 ps of the first tree were paths from scan_en into the clock gates'
SE pins, whose clock arrives at the root of each gated branch, about 100 ps
before the flops that launch the other paths. In functional mode scan_en is
held low and shift runs at 10 ns, so the flow now drops setup (not hold) from
scan_en after the tree. At sign-off the functional mode reads
pme_lane.scan_off.sdc, which holds scan_en at 0 by case analysis.

Global route
------------

No overflow on any layer, and repair left setup and hold met::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              174478         66119           37.90%             0 /  0 /  0
    M3              242196         89520           36.96%             0 /  0 /  0
    M4              187407         41712           22.26%             0 /  0 /  0
    M5              247762         18222            7.35%             0 /  0 /  0
    M6              218517         25206           11.54%             0 /  0 /  0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 38 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 38 hold buffers.

Detailed route, fill and GDS
----------------------------

The router converged in five passes and 58 minutes (6 h 51 min of CPU on 8
threads)::

    [INFO DRT-0199]   Number of violations = 8050.
    [INFO DRT-0199]   Number of violations = 895.
    [INFO DRT-0199]   Number of violations = 654.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.

Most of the first pass's markers were M2 end-of-line keep-outs (2,346) and
rechecks (1,624), which the second pass cleared. The kit has no antenna rules,
so check_antennas finds nothing. Fill cells close every row, and the GDS was
merged with GDS_ALLOW_EMPTY = fake.* for the SRAMs.

The flow's final report, with the platform's RCX rules:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - standard cells, area
   * - placement
     - +67.3
     - 0
     - -6.7 (ideal clocks)
     -
     -
     - 23,051, 3,296 um2
   * - clock tree, after repair
     - +31.5
     - 0
     - +9.9
     -
     -
     - 25,129
   * - global route, after repair
     - +8.8
     - 0
     - +10.0
     - 0
     -
     - 25,167, 3,528 um2 (53.1%)
   * - detailed route, final
     - +24.6
     - 0
     - +2.7
     - 0
     - 0
     - 25,167, 3,528 um2 (53.1%)

Cell counts include the 1,625 taps and end caps and leave out fill. The final
hold figure rests on one SPEF read for both corners, and sign-off reads hold
at FF on its own extraction.

Hand-off views
--------------

Written from 6_final.odb by flow/lane/write_views.sh (make lane-final), one
openroad session a corner, each with its own extraction and the functional
SDC without the clock port's driving cell. The clock-to-output of evt_valid
at the smallest load is 255.8 ps at SS, 184.3 ps at TT and 143.3 ps at FF, so
each model carries its own corner. The views are pme_lane.lef,
pme_lane_slow.lib, pme_lane_typ.lib, pme_lane_fast.lib, pme_lane.v,
pme_lane.spef, both SDC files, pme_lane.pins and pme_lane.gds.

Not checked
-----------

The SRAM views are typical only, so every figure that rests on them is an
estimate. The scan chains were not shifted on the routed netlist in this run.

Sign-off
--------

``signoff run signoff/pme_lane.toml --out build/lane/signoff`` was started on
the final database. At the time of this record lock, design, size,
structure, lvs, placement, routing and bench had passed, with antenna N/A.
Its timing reads setup +24.6 ps and hold +10.8 ps at SS in functional mode,
setup +213.1 ps at FF, setup +148.2 ps and hold +2.9 ps at TT, and one hold
miss at FF in both modes (check slack, 34 of 36 items)::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_flow_state.stage_pointer[3]$_DFFE_PP_
      0.1217 ^ contexts[3].u_context.next_beat[64]$_DFFE_PP_/CLK   (reference register)
      0.1559 v u_flow_state.stage_pointer[3]$_DFFE_PP_/SI          data arrival
      0.1430 ^ u_flow_state.stage_pointer[3]$_DFFE_PP_/CLK         capture clock
      0.0000   slack (VIOLATED), -1.4e-05 ns in the summary

The scan input's minimum delay of 0 counts from the register nearest the
mean arrival, and the chain's first flop is clocked 21 ps after it, so the
port buffer alone leaves no margin. The flow's own hold repair read this path
as met. The fix is one delay buffer on scan_in_buffered_0, placed and routed
by an ECO on the routed database. The run's verdict and its other checks
(drc, power, ir, the fast-corner shift timing, coverage and mutants) were not
read here.
