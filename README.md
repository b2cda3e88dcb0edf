# Dunnage-PME

Dunnage-PME is an eight-lane Aho-Corasick string-match engine for an IPS/DPI
processor, built in ASAP7 at 1.0 GHz. The top takes 64-byte payload segments
on a 128-bit valid/ready stream, steers each one to the lane that owns its
flow, and merges the lanes' match events (flow, byte offset, node) onto one
valid/ready output. Each lane scans four segments at once through a
four-context node fetch pipeline over 1,024 nodes in four 256x128 SRAM banks.
The host loads the automaton and reads counters over APB on its own clock.

The design has two levels: the lane `pme_lane` (seven SRAMs), hardened once
and placed eight times, and the top `pme_top`. It is not signed off: the lane
has been routed and run through most of sign-off, and the top is placed and
being taken through its clock tree and routing.

![routed lane](runs/lane_routed.png)

The routed lane, 110.9 x 121.8 um (run lane-route-1): the four node banks
along the south edge with the fetch pipeline's channel between B1 and B2,
the segment buffer halves over B1 and B2 and the flow memory at the
north-west corner. The placed top is in `runs/top_placed.png`.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per lane (`lane_gbps`) | at least 4.0 Gb/s | 5.87 Gb/s (46.96 Gb/s over 8 lanes) | testbench test=workload |
| peak throughput per lane (`lane_peak_gbps`) | at least 7.5 Gb/s | 7.88 Gb/s (63.02 Gb/s over 8 lanes) | testbench test=peak |
| worst case, one failure hop per byte | one byte in two cycles | 0.512 bytes a cycle per lane | testbench test=worst |
| packet-ordered traffic (R1) | stated, no target | 3.99 Gb/s for the block | testbench test=packet |
| lane setup at SS, routed, flow | 1.0 ns | WNS +24.6 ps, TNS 0 | runs/lane-route-1.rst |
| lane setup and hold, sign-off | no negative slack | setup +24.6 ps; hold misses by 0.014 ps on one scan-in path at FF | runs/lane-signoff-1.rst |
| lane DRC, LVS, equivalence, gate simulation | clean | pass | runs/lane-signoff-1.rst |
| top setup at SS, placed | within 50 ps of 1.0 ns | WNS +18.3 ps, TNS 0 | runs/top-place.rst, run 6 |
| lane cells at synthesis | about 24,000 | 21,884 | runs/lane-route-1.rst |
| top's own cells at synthesis | about 16,000 | 13,383 | runs/synthesis-1.rst |
| placed cells, 8 lanes and the top | about 208,000 | about 201,000 with taps | runs/synthesis-1.rst |
| lane utilization | 52% at synthesis | 44.1% (the macro floor wins), 53.1% routed | runs/lane-place-1.rst, lane-route-1.rst |
| SLVT share of cells | at most 32% | lane 9.2% at synthesis, top 9.3% placed | runs/lane-place-1.rst, top-place.rst |
| lane router violations and overflow | none | 0 and 0 | runs/lane-route-1.rst |
| line and branch coverage | 90% | 97.7% lines, 98.5% branches | signoff --only coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff --only mutants |

The figures rest on the RTL at commit a5d1c6e (RTL freeze) and on the flow
as committed with each run record. The throughput figures rest on the SRAM
models in `macros/`, and the timing figures on the typical-only SRAM views
with a 10% derate, so both are estimates.

## State

RTL freeze is declared at commit a5d1c6e. A later RTL change needs a reason
from a report, a review finding or a failing test.

Closed:

- Specification, interface and review table (`doc/`).
- Reference model (`model/`) and generated test cases (`tests/cases/`).
- The whole RTL at full size (`rtl/`): eight lanes, 56 SRAMs, `LANES` = 8.
- The self-checking testbench (`tb/`), eleven runs, all passing on the RTL,
  with coverage and mutants in CI.
- SDC for both modes at both levels (`flow/lane/`, `flow/top/`).
- Both levels placed at 1.0 GHz with scan flops and clock gates, within the
  50 ps margin at SS.
- The lane's clock tree, routing, GDS and hand-off views.

Open, with what stands in signoff/pending:

- The lane's sign-off (runs/lane-signoff-1.rst): a whole run on the routed
  base database passes 23 checks, drc, lvs, equiv, gatesim and crossings
  among them, and fails mutants (24 of 30 in the lane's draw), power (the
  workload loads the automaton at a slow clock; the power window is now set
  and not yet rerun), ir (not computed) and record, with slack open on a
  0.014 ps hold miss at scan_in[0]. The scripted ECO for that miss
  (`make lane-eco`) stopped in its incremental route (runs/lane-eco-1.rst).
- The top: its scan and clock tree are built, and its global route has no
  overflow, with setup at -11 ps on one read-back endpoint and hold met after
  repair (runs/top-route-1.rst); its detailed routing had not converged
  after 90 minutes (4,772 violations in the second pass), and GDS, IR and
  sign-off remain.
- The project's own checks across the hierarchy (flat timing, skew and
  insertion across both levels, scan shift through the top's chains). They
  are written and seen to fail on bad inputs (`checks/README.rst`), and have
  run only on placed data. On the routed lane, scan shift through both
  chains, the four-state reset simulation, the Vt mix (3.3% SLVT) and the
  utilization (52.4%) pass (runs/lane-checks-1.rst).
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
runs `signoff run --only lock,design,bench,mutants` on the top, takes the
lane through placement and holds it to the floorplan targets, and runs
`signoff run --early` on the placed lane and on the top's synthesized
netlist. Other targets: `make lane-place`, `make lane-final`, `make top-place`,
`make checks`, `make cases`, and `make signoff`, which rebuilds every level
from a clean checkout to GDS and runs the sign-off command and the project's
own checks (hours; outside CI).

`signoff` is the sign-off command installed on this machine; the project
needs it, and only its SIGNOFF PASS counts as signed off. The project's own
scripts in `checks/` cover only what it does not measure.
