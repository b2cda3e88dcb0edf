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
levels have been through a full pass to GDS and a whole sign-off run each;
what those runs found stands in `signoff/pending` and in the State section
below.

![routed lane](runs/lane_routed.png)

The routed lane, 112.4 x 123.4 um (run lane-route-2): the four node banks
along the south edge with the fetch pipeline's channel between B1 and B2,
the segment buffer halves over B1 and B2 and the flow memory at the
north-west corner. The channel holds most of the logic. Its ECO stage
(lane-eco-2) changed 22 cells' threshold voltage and no wire.

![routed top](runs/top_routed.png)

The routed top, 1,100 x 151.7 um (run top-route-3): eight lanes in one row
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
| lane setup and hold, sign-off | no negative slack | setup +27.9 ps at SS, hold +4.7 ps at FF | runs/lane-signoff-3.rst |
| lane slew, sign-off | at most 320 ps | 51 pins over at SS (worst 392 ps), 75 at FF (417 ps), on the lookup's select nets | runs/lane-signoff-3.rst |
| lane IR drop, static | at most 0.8% | 1.43% (10.0 mV) at 58.4 mW | runs/lane-signoff-3.rst |
| lane DRC, LVS, equivalence, RTL match, gate simulation, crossings, routing, clocks | clean | pass | runs/lane-signoff-3.rst |
| top setup, sign-off | no negative slack | -17.5 ps at SS on 4 endpoints from `evt_ready` | runs/top-signoff-2.rst |
| top hold, sign-off | no negative slack | -19.4 ps at SS, -24.3 ps at FF (57 endpoints) | runs/top-signoff-2.rst |
| top port skew and clock slew | 50 ps; 60 ps at TT | port skew passes; 83 clock pins over, worst 166 ps | runs/top-signoff-2.rst |
| top slew, sign-off | at most 320 ps | 72 pins over at SS, worst 407 ps; 5 at TT, 3 at FF | runs/top-signoff-2.rst |
| top power and IR drop | drop at most 5% | 14.18 mW of the top's own cells (clock 7.65 mW), 2.18% drop | runs/top-signoff-2.rst |
| top DRC | clean | pass (33,581 V6 markers in the grid before the via respacing) | runs/top-signoff-2.rst |
| top router violations and overflow | none | 0 and 0 | runs/top-route-3.rst |
| lane cells at synthesis | about 24,000 | 26,934 (21,884 before the match-flag copy) | runs/lane-route-2.rst |
| top's own cells at synthesis | about 16,000 | about 14,780 | runs/top-route-2.rst |
| placed cells, 8 lanes and the top | about 208,000 | 252,947 (8 x 28,776 and 22,739), over by the flag copy, the hold buffers and the tree's delay stages | runs/lane-signoff-3.rst, top-signoff-2.rst |
| lane utilization | 52% at synthesis | 51.9% (area wins), 61.5% routed | runs/lane-route-2.rst, checks/utilization.tcl |
| SLVT share of cells | at most 32% | lane 6.0%, top 14.2%, routed | checks/vt_mix.tcl |
| lane router violations and overflow | none | 0 and 0 | runs/lane-route-2.rst |
| line and branch coverage | 90% | top 99.4% lines, 99.4% branches; lane 100% and 100% | runs/mutants-1.rst (top-mut, lane-mut) |
| mutants caught | 26 of 30, 14 of 20 in control | bench of a8aaea5: top 27 of 30 and 18 of 20, lane 29 of 30 and 16 of 20 | runs/mutants-1.rst (top-mut, lane-mut) |

Every figure comes from a run on the RTL of commit 5d58ae4 (unchanged since),
with the run named in its row. The lane's figures are from its ECO
database and the flow of commit 126ac2c; the top's routed figures are from
the variant `tree` and the flow of commit dce3452. This README, the run
records and `signoff/pending` stand at commit 224319e (the bench's table
tests came in f9f8d38, the open-segment and lane-reset tests in 51a1040 and
a8aaea5); a clean clone of a47ade5 passed CI (10 of 10 steps) with the bench
before those two tests. The throughput figures
rest on the SRAM models in `macros/`, and the timing and power figures on
the typical-only SRAM views with a 10% derate, so both are estimates.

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
  with coverage and mutants in CI, and a lane bench of the lane's own reset
  that the lane's configuration runs beside it. Its power workload keeps `clk` at its
  period while the automaton loads (`+steady_clock`), so both levels'
  power and drop now compute.
- SDC for both modes at both levels (`flow/lane/`, `flow/top/`).
- Both levels routed with no violation, filled and written to GDS from
  committed files, with a whole sign-off run each: the lane on its ECO
  database (runs/lane-signoff-3.rst), the top on its base database
  (runs/top-signoff-1.rst) and on the rebuilt tree (runs/top-signoff-2.rst).
- The project's own checks on the final databases (checks/README.rst).

Open, each with its figure in `signoff/pending`:

- The lane (SIGNOFF FAIL, 24 checks passing, slack among them after the
  threshold-voltage ECO): slew on the lookup's select nets, which need
  buffers and so a route; the static drop of 1.43% against the lane's 0.8%,
  which needs wider straps and so a new floorplan; and the record row,
  which follows a passing run. Mutants pass (29 of 30) in a run of the
  function checks alone with the open-segment and lane-reset tests; the one
  survivor of the main draw, the flow memory's read enable, changes no port
  (runs/mutants-1.rst).
- The top (runs/top-route-3.rst, top-signoff-2.rst; SIGNOFF FAIL with 23
  checks passing, drc, lvs, equiv, gatesim, power and ir among them; the
  fails other than slack are pending rows that nothing fails under any
  more, now removed): the rebuilt tree
  balances the top's registers within 50 ps at SS instead of 240, which
  cleared port skew, the routing spot and the capacitance pin, cut the slew
  pins from 165 to 72 and the clock-slew pins from 181 to 83, and took shift
  hold from -133 ps to -24 ps. Hold still misses by up to 24 ps at FF on 57
  endpoints, and setup by 17.5 ps on 4 endpoints from `evt_ready`. The worst
  hold path shows the cause: a long-wire buffer that the tree builder put
  on one trunk reads 126 ps at FF once routed, against its placement
  estimate, so the leaf balancing made before routing is off on that
  branch. The top has no ECO stage yet; the next step is a routed-database
  stage that balances the leaves again on sign-off's parasitics and pads
  the remaining hold paths. The routed top also predates the fix for the
  rtl check (runs/top-rtl-1.rst): synthesis keeps state encodings and the
  RTL builds no register that eight lanes make constant, and the check
  proves all 3,621 registers of the new synthesised netlist, against 846
  differing before. The top needs a new build for it.
- Levels waits on a passing lane run, and record on passing runs.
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

It runs the model's self-test and checks that the generated cases are
current. Five jobs then run side by side, since they share no files:

| steps | what they run |
|---|---|
| function | `signoff run --only lock,design,bench` on the top |
| coverage | `signoff run --only coverage` on the top |
| mutants | `signoff run --only mutants` on the top |
| lane-place, lane-check, lane-early | the lane through placement, `flow/check_floorplan.tcl` on it, then `signoff run --early` on it |
| top-synth, top-early | the top's synthesis, then `signoff run --early` on its netlist |

Bench, coverage and mutants each build the bench with Verilator, and within
one sign-off run those builds wait for each other, so each check has a run
of its own. CI places the lane without the timing- and routability-driven
modes of global placement and without ORFS's metrics reports, which no CI
check reads. `make lane-place` keeps the flow's own settings. Each step's
log is in `build/ci/`, and a step that cannot run fails.

CI aims at 20 minutes and does not reach it yet. Clean clones were run with
`taskset -c 8-14` (7 of the machine's 15 cores) while place-and-route and
other sign-off runs shared those cores (load average 9 to 21):

| commit | CI layout | minutes |
|---|---|---|
| 550b7da | every step in sequence, one sign-off run for the function checks | 81 |
| ac33873 | side by side, mutants in their own run | 58 |
| a47ade5 | side by side, bench, coverage and mutants in a run each | 63 |

The wall time follows the other runs' load more than the layout. The last
run used 129 CPU minutes, about two of the seven cores on average. Its
longest step was mutants (39 minutes of build, then 24 of runs). The floor
is set by the bench itself. Verilator inlines the bench's tasks into one
function of about 155,000 lines of C++, whose compile alone takes about 16.5
CPU minutes, and each of the three builds compiles it again.

Other targets: `make lane-place`, `make lane-final`, `make top-place`,
`make checks`, `make cases`, and `make signoff`, which rebuilds every level
from a clean checkout to GDS and runs the sign-off command and the project's
own checks (hours; outside CI).

`signoff` is the sign-off command installed on this machine; the project
needs it, and only its SIGNOFF PASS counts as signed off. The project's own
scripts in `checks/` cover only what it does not measure.
