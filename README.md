# Dunnage-PME

Dunnage-PME is an eight-lane Aho-Corasick string-match engine for an IPS/DPI
processor, built in ASAP7 at 1.0 GHz. The top takes 64-byte payload segments
on a 128-bit valid/ready stream, steers each one to the lane that owns its
flow, and merges the lanes' match events (flow, byte offset, node) onto one
valid/ready output. Each lane scans four segments at once through a
four-context node fetch pipeline over 1,024 nodes in four 256x128 SRAM banks.
The host loads the automaton and reads counters over APB on its own clock.

The design has two levels: the lane `pme_lane` (seven SRAMs), hardened once
and placed eight times, and the top `pme_top`. It is not signed off yet.

![placed lane](runs/lane_placed.png)

The placed lane, 110.9 x 121.8 um: the four node banks along the south edge
with the fetch pipeline's channel between B1 and B2, the segment buffer and
flow memory along the north edge (run lane-place-1).

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per lane (`lane_gbps`) | at least 4.0 Gb/s | 5.87 Gb/s (46.96 Gb/s over 8 lanes) | testbench test=workload |
| peak throughput per lane (`lane_peak_gbps`) | at least 7.5 Gb/s | 7.88 Gb/s (63.02 Gb/s over 8 lanes) | testbench test=peak |
| packet-ordered traffic (R1) | stated, no target | 3.99 Gb/s for the block | testbench test=packet |
| worst case, one failure hop per byte | one byte in two cycles | 0.512 bytes a cycle | testbench test=worst |
| lane setup WNS at SS, placed | within 50 ps of 1.0 ns | +18.2 ps, TNS 0 | runs/lane-place-1.rst |
| lane cells at synthesis | about 24,000 | 21,847 | runs/lane-place-1.rst |
| lane utilization | 52% at synthesis | 44.1% (the macro floor wins), 48.9% placed | runs/lane-place-1.rst |
| top's own cells at synthesis | about 16,000 | 13,383 | runs/top-place-standin.rst |
| SLVT share of cells | at most 32% | lane 9.2% at synthesis, 3.9% placed | runs/lane-place-1.rst |
| line and branch coverage | 90% | 97.7% lines, 98.5% branches | signoff --only coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff --only mutants |

The figures come from commit c0ffee0 (see "State" below); the throughput
figures rest on the SRAM models in `macros/`, and the timing figures on the
typical-only SRAM views with a 10% derate, so both are estimates.

## State

Closed:

- Specification, interface and review table (`doc/`).
- Reference model (`model/`) and generated test cases (`tests/cases/`).
- The whole RTL at full size (`rtl/`), eight lanes, 56 SRAMs.
- The self-checking testbench (`tb/`), ten runs, all passing on the RTL.
- SDC for both modes at both levels (`flow/lane/`, `flow/top/`).
- The lane placed at 1.0 GHz with scan flops and clock gates.

Open:

- The top placed on the lane's abstract.
- Clock trees, routing, GDS and sign-off at both levels.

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
netlist. Other targets: `make lane-place`, `make top-place`, `make checks`,
`make cases`.
