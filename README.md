# Dunnage-PME

Dunnage-PME is an eight-lane Aho-Corasick string-match engine for an IPS/DPI
processor, built in ASAP7 at 1.0 GHz. The top takes 64-byte payload segments
on a 128-bit valid/ready stream, steers each one to the lane that owns its
flow, and merges the lanes' match events (flow, byte offset, node) onto one
valid/ready output. Each lane scans four segments at once through a
four-context node fetch pipeline over 1,024 nodes in four 256x128 SRAM banks.
The host loads the automaton and reads counters over APB on its own clock.

The design has two levels: the lane `pme_lane` (seven SRAMs), hardened once
and placed eight times, and the top `pme_top`. It is not signed off. Both
levels have been through a first full pass; what each sign-off run found
stands in `signoff/pending` and in the State section below.

![routed lane](runs/lane_routed.png)

The routed lane, 112.4 x 123.4 um (run lane-route-2): the four node banks
along the south edge with the fetch pipeline's channel between B1 and B2,
the segment buffer halves over B1 and B2 and the flow memory at the
north-west corner. The channel holds most of the logic.

![routed top](runs/top_routed.png)

The routed top, 1,100 x 151.7 um (run top-route-2): eight lanes in one row
under the 16 um north band (ingress, broadcast bus, register crossing) and
over the 10 um south band (merge tree, read-back), APB at the west end and
the event output at the east end. The final report's congestion map and
worst path are `runs/top_congestion.png` and `runs/top_worst_path.png`.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per lane (`lane_gbps`) | at least 4.0 Gb/s | 5.87 Gb/s (46.96 Gb/s over 8 lanes) | testbench test=workload |
| peak throughput per lane (`lane_peak_gbps`) | at least 7.5 Gb/s | 7.88 Gb/s (63.02 Gb/s over 8 lanes) | testbench test=peak |
| worst case, one failure hop per byte | one byte in two cycles | 0.511 bytes a cycle per lane | testbench test=worst |
| packet-ordered traffic (R1) | stated, no target | 3.99 Gb/s for the block | testbench test=packet |
| lane setup and hold, sign-off | no negative slack | setup -4.6 ps on 17 of 12,078 endpoints (the segment-end lookup); hold +4.7 ps at FF | runs/lane-route-2.rst |
| lane slew, sign-off | at most 320 ps | 63 pins over, worst 400 ps, on the lookup's select nets | runs/lane-route-2.rst |
| lane DRC, LVS, equivalence, RTL match, gate simulation, crossings, routing | clean | pass | runs/lane-signoff-2.rst |
| top setup at SS, placed | within 50 ps of 1.0 ns | WNS +11.3 ps, TNS 0 | runs/top-route-2.rst |
| top setup and hold, global route | no negative slack | setup +7.6 ps; hold -7.8 ps on one read-back input | runs/top-route-2.rst |
| top router violations and overflow | none | 0 and 0 | runs/top-route-2.rst |
| flat timing, slow corner (both netlists, sign-off SPEF) | no negative slack | func hold -27.0 ps (east bus stage to lane 6), shift hold -80.3 ps | runs/top-route-2.rst |
| lane cells at synthesis | about 24,000 | 26,934 (21,884 before the match-flag copy) | runs/lane-route-2.rst |
| top's own cells at synthesis | about 16,000 | about 14,780 | runs/top-route-2.rst |
| placed cells, 8 lanes and the top | about 208,000 | about 263,000 (8 x 30,446 and about 19,300), over by the flag copy and the hold buffers | runs/lane-route-2.rst, top-route-2.rst |
| lane utilization | 52% at synthesis | 51.9% (area wins), 61.5% routed | runs/lane-route-2.rst |
| SLVT share of cells | at most 32% | lane 6.0%, top 14.8%, routed | checks/vt_mix.tcl |
| lane router violations and overflow | none | 0 and 0 | runs/lane-route-2.rst |
| line and branch coverage | 90% | top 99.0% lines, 99.1% branches; lane 98.9% and 99.0% | CI function step on 605bc9e; runs/lane-signoff-2.rst |
| mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30 and 18 of 20; lane 23 of 30 and 14 of 20 | CI function step on 605bc9e; runs/lane-signoff-2.rst |

Every figure comes from a run on the RTL of commit 5d58ae4 (unchanged since)
and the flow as committed by 2d8a078, with the run named in its row; the
lane's ECO script changed after its last finished run, and that version's
first run had not finished.
The throughput figures rest on the SRAM models in `macros/`, and the timing
figures on the typical-only SRAM views with a 10% derate, so both are
estimates.

## State

RTL freeze was declared at commit a5d1c6e. The RTL changed after it for the
review findings R12 to R16, each with a directed test that failed before the
change or a written case (commit 5d58ae4), and for one timing report: the
core-side register decode is now registered, which took the placed top from
-70.1 ps to +11.3 ps on `response_rdata`. A later RTL change needs a reason
from a report, a review finding or a failing test.

Closed:

- Specification, interface and review table (`doc/`), with the second review
  (R12 to R16).
- Reference model (`model/`) and generated test cases (`tests/cases/`).
- The whole RTL at full size (`rtl/`): eight lanes, 56 SRAMs, `LANES` = 8.
- The self-checking testbench (`tb/`), twelve runs, all passing on the RTL,
  with coverage and mutants in CI.
- SDC for both modes at both levels (`flow/lane/`, `flow/top/`).
- The lane through placement, clock tree, routing with no violation, fill,
  GDS and hand-off views (runs/lane-route-2.rst).

Open:

- The lane's sign-off (runs/lane-signoff-2.rst): a whole run on the routed
  base database passes lock, design, placement, grid, size, structure, lvs,
  equiv, rtl, crossings, routing, parasitics, corners, clocks, sdc,
  constrained, exceptions, bench, coverage, macros, drc and gatesim, and
  fails slack (setup
  -4.6 ps on the segment-end lookup, 17 endpoints) and electrical (63 pins
  over the 320 ps slew limit on the lookup's select nets). Mutants (23 of 30
  in the lane's draw), power (sign-off takes the workload's clock as the
  10 ns of its loading phase), ir (not computed therefore) and record stand
  open in signoff/pending, and the verdict is SIGNOFF FAIL with 22 checks
  passing, drc and gatesim among them. The
  scripted ECO's threshold-voltage swaps reach +19.7 ps in its own session,
  but a swap takes the cell's nets off their wires, and the version that
  routes them again was started at the end of this pass and had not
  finished its route when this was written (runs/lane-route-2.rst).

- The top (runs/top-route-2.rst): routed with no violation, filled and
  merged into a GDS with the lane's layout. Its first whole sign-off run,
  started at 11:34, had passed lock, design, size, equiv, placement, lvs,
  grid, parasitics, corners and macros when this was written, and had failed
  structure and crossings (both since listed in its configuration, and
  passed by a run of those two checks), electrical (165 pins over the slew limit at SS) and slack (hold in
  every corner, -29.4 ps at FF in functional mode and -133 ps at SS in
  shift) and clocks (33 port registers over the 50 ps port skew, clock slew
  up to 160 ps at TT), power (the workload's 10 ns loading clock, as for
  the lane) and routing (five M4 spacing violations at one spot in the north
  band) and rtl (846 registers' next states differ from the RTL, not read
  further; equiv between the netlists passes), and passed bench, gatesim
  (all runs on the synthesised and final
  netlists with the eight lane netlists), sdc, constrained and exceptions;
  the rest had not reported, so the top has no verdict yet. The tree
  balances the lanes against the mean of the top's own registers within 4 ps
  at SS, but the top's own registers spread by 239 ps at SS (525 to 764 ps),
  and flat timing across both levels (the project's own check, on
  sign-off's SPEF) finds hold misses at the slow corner: -27.0 ps from the
  east bus stage into lane 6 in functional mode and -80.3 ps in shift mode.
  The fast corner was not read.

- The project's own checks: on the routed lane the Vt mix (6.0% SLVT), the
  utilization (61.5%, within 70%), scan shift through both chains of the
  final netlist and the four-state reset simulation of its netlist pass.
  The top's chains were shifted through the final netlists of both levels
  (18 chains, 48,213 scan flops), the four-state reset simulation passes on
  the top's netlist with the lanes as RTL, and every top port is on its side
  with every lane R0. Flat timing fails on hold at both corners (above), and
  the skew check finds the lane's own skew 66.8 ps against the project's
  50 ps at SS (31.2 ps at FF) and the top's 239.2 ps against 100 ps.
- The change order (ECO) has not been started.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `model/` | reference model (Python) |
| `rtl/` | RTL, one module per file |
| `macros/` | simulation models of the SRAMs |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | test inputs and their generator |
| `flow/` | ORFS configuration, Tcl hooks and SDC, by level |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, layout pictures |

## Building and testing

Tools: the machine's EDA image (OpenROAD, OpenSTA, Yosys, Verilator,
Icarus Verilog, KLayout) with OpenROAD-flow-scripts in `$FLOW_HOME` and its
ASAP7 platform, Python 3.11, and the sign-off command `signoff`, which the
project needs and which alone signs the design off.

The test command, which CI runs, is:

    make test

It runs the model's self-test, checks that the generated cases are current,
runs `signoff run --only lock,design,bench,coverage,mutants` on the top, takes the
lane through placement and holds it to the floorplan targets, and runs
`signoff run --early` on the placed lane and on the top's synthesized
netlist. Other targets: `make lane-place`, `make lane-final`, `make top-place`,
`make checks`, `make cases`, and `make signoff`, which rebuilds every level
from a clean checkout to GDS and runs the sign-off command and the project's
own checks (hours; outside CI).

`signoff` is the sign-off command installed on this machine; the project
needs it, and only its SIGNOFF PASS counts as signed off. The project's own
scripts in `checks/` cover only what it does not measure.
