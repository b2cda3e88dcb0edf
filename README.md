# Dunnage-PME

Dunnage-PME is an eight-lane Aho-Corasick string-match engine for an IPS/DPI
processor, built in ASAP7 at 1.0 GHz. The top takes 64-byte payload segments
on a 128-bit valid/ready stream, steers each one to the lane that owns its
flow, and merges the lanes' match events (flow, byte offset, node) onto one
valid/ready output. Each lane scans four segments at once through a
four-context node fetch pipeline over 1,024 nodes in four 256x128 SRAM banks.
The host loads the automaton and reads counters over APB on its own clock.

The design has two levels: the lane `pme_lane` (seven SRAMs), hardened once
and placed eight times, and the top `pme_top`, with the top's change order
`pme_top_eco` as its second revision.

**The design is not signed off.** Neither revision of the top reads SIGNOFF PASS:
the top's drc stays open on its `tool:` row. Figures come from these runs
(steps by hand with the commands of `flow/signoff.sh`; `make signoff` in
one command at 7698684, run signoff-all-11, rebuilt the same databases):

- signoff-all-8 (runs/signoff-all-8.rst): the lane through its ECO stage,
  on the flow of 17f4c42, signed off.
- signoff-all-9 (runs/signoff-all-9.rst): both tops' whole runs with the
  lane's report named, so that levels passes. The top's ir check then took
  the lanes' own power for the first time and failed (3.34% on VDD against
  2.2%; the top's drop of record had counted its own cells alone).
- signoff-all-10 (runs/signoff-all-10.rst): grid straps on the closed
  top's routed database (20761cf, `make top-grid-straps`), the change order
  built again on it, and both tops' whole runs.
- signoff-all-11 (runs/signoff-all-11.rst): `make signoff` in one command
  at 7698684 in an empty build folder, every step passed in 5 h 47 min.
  Same DEF and netlists as the databases above at every level; the three
  whole sign-off runs gave the same verdicts and figures (lock not applicable outside the main
  checkout), and no row of `runs/signoff.csv` changed.

Level by level:

- `pme_lane`: **SIGNOFF PASS**, 28 checks passed (signoff-all-8); drop
  0.595% on VDD, setup +6.6 ps at SS, hold +4.9 ps at FF, 43.68 mW.
- `pme_top`: SIGNOFF OPEN, 28 checks passed, drc open on its `tool:` row
  alone (signoff-all-10); drop 1.85% on VDD and 1.62% on VSS with the
  lanes' power (358.8 mW in all), setup +40.3 ps at SS, hold +8.1 ps at FF.
- `pme_top_eco`: SIGNOFF OPEN, 29 checks passed, drc open on the same
  `tool:` row alone (signoff-all-10); built again on the strapped top,
  `eco_changed_pct` 2.33, frozen and equiv pass, drop 1.85% on VDD, setup
  +34.1 ps at SS, hold +7.4 ps at FF.
- Project checks pass on both revisions' layouts of signoff-all-10: flat
  timing (hold +5.2 ps at FF), clock skew at SS, TT and FF, port paths,
  scan shift through every chain, pin sides, Vt mix, utilization and cells;
  four-state reset of the RTL and netlists (signoff-all-9 for the base,
  whose netlists did not change). Hand-off views of both revisions and the
  lane were written and checked in signoff-all-10.

Release 1.0 (commit b876208, run signoff-all-5) was made on the RTL before
the repair; runs/signoff-all-5.rst keeps its figures.

![routed lane](runs/lane_routed.png)

The routed lane, 112.4 x 123.4 um, after its ECO stage (run signoff-all-8,
`make lane-routed-image`): the four node banks along the south edge with the
fetch pipeline's channel between B1 and B2, the segment buffer halves over
B1 and B2 and the flow memory at the north-west corner. Every SRAM carries
its own M5 straps, which tap its M4 supply rails every 1.5 um. The channel
holds most of the logic.

![routed top](runs/top_routed.png)

The routed top, closed variant after its repair round and grid straps,
1,100 x 151.7 um (run signoff-all-10, the final report's picture, `make top-routed-image
TOP_VARIANT=closed`): eight lanes in one row under the 16 um north band
(ingress, broadcast bus, register crossing) and over the 10 um south band
(merge tree, read-back), APB at the west end and the event output at the
east end. The final report's congestion map and worst path are
`runs/top_congestion.png` and `runs/top_worst_path.png`. The change order's
south centre is `runs/top_eco_south.png` (run signoff-all-10, `make
top-eco-image`, new cells outlined in red; the 46 event pins along the
bottom edge).

## Targets and measured figures

Base revision (`pme_lane`, `pme_top`):

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per lane (`lane_gbps`) | at least 4.0 Gb/s | 5.94 Gb/s (47.49 Gb/s over 8 lanes) | signoff-all-10, testbench test=workload |
| peak throughput per lane (`lane_peak_gbps`) | at least 7.5 Gb/s | 8.00 Gb/s (64.00 Gb/s over 8 lanes) | signoff-all-10, testbench test=peak |
| worst case, one failure hop per byte (`lane_worst_bytes_per_cycle`) | at least 0.5 byte a cycle | 0.5000 byte a cycle in the slowest lane (rule `aab`, every byte `a`, eight flows a lane; 0.4961 on the RTL before the mend) | signoff-all-10, testbench test=worst |
| packet-ordered traffic (R1) | stated, no target | 3.99 Gb/s for the block | signoff-all-10, testbench test=packet |
| lane setup and hold, sign-off | no negative slack | setup +6.6 ps at SS, hold +4.9 ps at FF, after the lane's ECO stage | runs/signoff-all-8.rst |
| lane slew, capacitance, fanout | at most 320 ps | pass at SS, TT and FF in both modes; worst 270.8 ps at SS (256.8 ps at FF) | runs/signoff-all-8.rst |
| lane IR drop, static | at most 0.8% | 0.595% on VDD (4.16 mV), VSS passes, at 43.68 mW | runs/signoff-all-8.rst |
| lane clock insertion | as short as the tree allows | 242.2 ps mean at SS (217.5 to 262.4 ps), 181.1 ps at TT, 148.7 ps at FF, routed | checks/flat_sta.sh skew, runs/signoff-all-10.rst |
| lane DRC, LVS, equivalence, RTL match, crossings, clocks, power | clean; power stated | pass; 43.68 mW on the workload at TT | runs/signoff-all-8.rst |
| lane die area | at most 14,100 um2 | 13,846 um2 | runs/signoff-all-8.rst |
| top setup, sign-off | no negative slack | +40.3 ps at SS (closed variant after its repair round and grid straps) | runs/signoff-all-10.rst |
| top hold, sign-off | no negative slack | +8.1 ps at FF | runs/signoff-all-10.rst |
| top clock slew and skew | 60 ps at TT; 50 ps port skew | pass: clock pins at most 41.8 ps at TT, port skew 20.6 ps at SS, mean port-register latency 599.0 ps at SS | runs/signoff-all-10.rst |
| top slew, sign-off | at most 320 ps | no pin over, worst 281.7 ps at SS | runs/signoff-all-10.rst |
| top power and IR drop | drop at most 2.2% in the top | 358.8 mW on the workload at TT, of which 349.4 mW in the eight lanes (their own run's figure) and 9.40 mW in the top's cells; 1.85% on VDD (13.0 mV), 1.62% on VSS (11.3 mV), with the grid straps (3.34% on VDD without them, signoff-all-9) | runs/signoff-all-10.rst |
| top rtl check | every register matched | pass | runs/signoff-all-10.rst, runs/top-rtl-1.rst |
| top DRC, LVS | clean | lvs and routing pass; drc open: 24,215 M4.W.3 markers, the lane's SRAM tap landings without the SRAMs' pins (the command's fault, a `tool:` row) | runs/signoff-all-10.rst |
| flat timing across both levels | no negative slack | pass in both modes: hold +5.2 ps at FF, +16.0 ps at SS | checks/flat_sta.sh, runs/signoff-all-10.rst |
| clock skew | lane 50 ps, flat 100 ps | pass: lane 44.9 ps at SS (29.5 ps at FF); top's own registers 68.4 ps, lanes' registers 69.5 ps, flat 94.6 ps at SS | checks/flat_sta.sh skew, runs/signoff-all-10.rst |
| port paths (R18, R19) | no negative slack | lane inputs +173.1 ps setup at SS, +62.5 ps hold at FF; input ports +50.4 ps (`evt_ready`); between the bands +562.8 ps | checks/port_paths.py, runs/signoff-all-10.rst |
| top die area | at most 169,000 um2 | 166,927 um2 | runs/signoff-all-10.rst |
| placed cells, 8 lanes and the top | about 208,000 | 252,568: 8 x 29,273 and 18,384, routed (lane after its ECO stage, closed top) | checks/cell_kinds.tcl, runs/signoff-all-10.rst |
| lane utilization | 52% at synthesis | 62.4% routed (after the lane's ECO stage); the top 5.1% | checks/utilization.tcl, runs/signoff-all-10.rst |
| SLVT share of cells | at most 32% | lane 8.4%, top 14.9%, routed | checks/vt_mix.tcl, runs/signoff-all-10.rst |
| scan shift, four-state reset | every chain, every level | pass: 2 chains in the lane (2,789 and 2,788 flops), the top's 18 (48,209 flops); reset of both levels' RTL and netlists | checks/scan.sh, checks/xreset.sh, runs/signoff-all-9.rst, runs/signoff-all-10.rst |
| line and branch coverage | 90% | top 99.7% and 99.7%, lane 100% and 100% | runs/signoff-all-10.rst, runs/signoff-all-8.rst |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20, lane 29 of 30 and 16 of 20 | runs/signoff-all-10.rst, runs/signoff-all-8.rst |

Change-order revision (`pme_top_eco`: event pins at the south centre, one
register stage there, 500 ps port budgets), run signoff-all-10 on the
strapped closed top:

| target | specification | measured | run |
|---|---|---|---|
| ECO size | at most 3% of the top's cells added or moved | 2.33% by sign-off's `eco_changed_pct` goal | runs/signoff-all-10.rst |
| frozen base | no lane or clock-tree cell added, moved or resized, no new leaf | pass: sign-off's `frozen` check, every exception listed (`make eco-frozen` wrote the same list) | runs/signoff-all-10.rst |
| setup and hold, sign-off | no negative slack | setup +34.1 ps at SS (`evt_ready` to the merge root), hold +7.4 ps at FF | runs/signoff-all-10.rst |
| event outputs at 500 ps output delay | no negative slack | +125.4 ps at SS (`evt_valid`) | runs/signoff-all-10.rst |
| clock slew and port skew | 60 ps at TT; 50 ps | 59.6 ps at TT; port skew 32.0 ps at SS | runs/signoff-all-10.rst |
| slew and capacitance | at most 320 ps | no pin over at any corner, worst 281.7 ps at SS | runs/signoff-all-10.rst |
| power and IR drop | drop at most 2.2% in the top | 358.6 mW with the lanes' (clock 2.83 mW); 1.85% on VDD (13.0 mV), 1.62% on VSS | runs/signoff-all-10.rst |
| DRC, LVS, equivalence | clean | lvs, routing and equiv pass; drc open: 24,185 M4.W.3 markers (the same `tool:` row as the base) | runs/signoff-all-10.rst |
| south-centre pins | event interface at the centre of the south edge | pass: sign-off's goal and `checks/top_pins.tcl` | runs/signoff-all-10.rst |
| flat timing, scan, reset, port paths | as the base | pass: flat timing in both modes at SS and FF (hold +5.2 ps at FF), 18 chains (48,163 flops), four-state reset of the patched RTL and netlist, input ports +34.1 ps at SS | runs/signoff-all-10.rst |

The base table's lane rows come from run signoff-all-8 (the lane after its
ECO stage), its top rows and project checks from signoff-all-10 (the closed
top after its grid straps), all on the repaired RTL and the testbench of
4acf162. The change order's table is signoff-all-10's. This README, the run
records and `signoff/pending` stand at the commit that holds them. The CI
service's run of 5d9af6c passed in 2,079 s (35 minutes). The throughput
figures rest on the SRAM models in `macros/`, and the timing and power
figures on the typical-only SRAM views with a 10% derate, so both are
estimates.

## State

RTL freeze was declared at commit a5d1c6e. The RTL changed after it for the
review findings R12 to R16 (commit 5d58ae4), for one timing report (the
core-side register decode), and for the top's rtl check: synthesis no longer
recodes state machines, and with eight lanes the RTL builds no register that
the lane count makes constant (commits 683072f, 63c6c3e, 49d4fbd), and for
four faults at the ports that tests showed (commit 59ed471): the credit
count's wrap after 16 break-ins, a core reset too short for the lanes, the
empty fetch turn at every segment end, and the response cleared by a core
reset. A later RTL change needs a reason from a report, a review finding or
a failing test.

Closed:

- `make signoff` in one command (run signoff-all-11, at 7698684, in an
  empty build folder) rebuilt the lane, the closed top with its grid straps
  and the change order to the same DEF and netlists as the databases of
  record, which came from steps run by hand with its commands; the lane
  read SIGNOFF PASS and both tops SIGNOFF OPEN (drc's `tool:` row) with
  the same figures, and the project's checks, the change order's checks
  and the hand-off views passed. Every step passed, in 5 h 47 min.
- The top's static drop with the lanes' power: once the top's
  configuration named the lane's report, sign-off's ir check took the
  lanes' 43.68 mW each and read 3.34% on VDD (signoff-all-9). The closure
  stage now adds grid straps over the lanes' centres and a second M8 strap
  beside each of the grid's (20761cf); sign-off reads 1.85% on VDD and
  1.62% on VSS (signoff-all-10).
- Levels: both tops' configurations name the lane's sign-off report, and
  levels passes in their whole runs (signoff-all-9, signoff-all-10).
- Review findings R18 and R19: the clock skew check gives the lanes'
  registers' earliest and latest clock pins at SS, TT and FF, and
  `checks/port_paths.py` reads sign-off's slack on the lane ports, the
  top's ports and between the bands (specification, Clock tree and Timing
  targets; signoff-all-10).
- The lane's static drop: the lane's ECO stage moves the segment-buffer
  SRAMs' clock buffers under a VDD strap (17f4c42); sign-off reads 0.595%
  on VDD, and the lane is signed off (signoff-all-8).
- The change order's scan-enable slew: new scan enables that crowd one copy
  of `scan_en` move behind a buffer of their own (3c6c77e); electrical
  passes (signoff-all-8 and later).
- The documents: a transfer met by a core reset may end OKAY up to
  the third `pclk` edge after `rst_n` falls (interface, Resets;
  specification, Clock-domain crossings).
- The four faults at the ports (commit 59ed471), each with a test that
  fails on the RTL before the mend and passes after it (testbench of
  4acf162): the steering stage bounds each lane's credit count at 16
  (review part credit_wrap), every internal reset lasts at least 10 cycles
  of its clock and releases on the 12th edge after its pin rises
  (reset_pulse), the crossing's response registers take no reset
  (reset_response), and a context that ends its segment in F3 takes the
  staged segment at once, so no fetch turn is lost between segments
  (test=worst, now at the stated bound of 0.5 byte a cycle). The documents
  state each rule, with the shortest reset pulse, wait states and the other
  points a reader had to guess.
- The lane's signal slew at TT and FF: the lane's ECO stage repairs slew on
  sign-off's extraction of the routed lane at a 30% margin, then setup by
  sizing and buffers, then by threshold-voltage swaps, with a second pass
  of swaps when its routed result misses, and it is a step of `make
  signoff` (934a645, 5de2b5d, c84a682). Setup after the stock hold repair
  at global route is repaired again (`flow/lane/post_global_route.tcl`).
- The change order on the repaired RTL: a scan link through a repair buffer
  that also fed logic no longer moves that buffer (equiv), each event input
  that feeds logic gets a port buffer beside its loads (port_buffers), and
  the stage compares its edits with the netlist by simulation before it
  writes them (17052f4, c84a682; runs/signoff-all-7.rst).
- The lane's power by sign-off (43.6 mW in signoff-all-6), with the locked
  limits copied unchanged.
- The change order's `[frozen]` exceptions are written from the run's own
  base and ECO by `make signoff` (`make eco-frozen`, `eco/frozen_splice.py`).

The items below name the runs that closed them; the current figures are
those of the tables above.

- Specification, interface and review table (`doc/`), with the reading of
  the new clock plan (R17 closed by the change order's clock check, R18 and
  R19 by the runs above).
- Reference model (`model/`) and generated test cases (`tests/cases/`).
- The whole RTL at full size (`rtl/`): eight lanes, 56 SRAMs, `LANES` = 8.
- The self-checking testbench (`tb/`), with the open-segment rule and a
  lane-level bench of the lane's own reset; coverage and mutants clear their
  bars at both levels.
- The lane: own SRAM straps, a slew margin in repair, a shorter SLVT clock
  tree and port paths repaired to 25 ps more hold, rebuilt to GDS from
  committed files (runs/lane-route-3.rst), built again in a clean work area
  to the same database (runs/lane-route-4.rst) and run whole
  (runs/lane-signoff-5.rst).
- The top built on the lane's current abstract (runs/top-route-5.rst):
  sign-off's `macros` check passes, and the clock-tree views' abstract is
  the routed lane's own file, so the top can be placed and its tree built
  while the lane routes.
- The top's rtl check (runs/top-rtl-1.rst) and a clock tree built from the
  strip (variant `trunk`, doc/specification.rst Clock tree): no clock pin
  over 60 ps, a third of the clock buffers and 3.0 mW of clock power where
  the earlier tree took 7.9 mW (runs/top-clock-1.rst).
- The lane's timing views: OpenROAD times an in-session extraction without
  its coupling capacitance, which made the lane's clock-to-output arcs 37 ps
  short and the top's hold on lane outputs look 26.8 ps worse than flat
  timing. The views now come from a written and read SPEF and match sign-off
  (runs/top-closure-1.rst).
- The top's closure stage on the routed database (`make top-closure`,
  variant `closed`), on sign-off's own parasitics, with a shift-mode session
  of its own (runs/top-closure-1.rst; whole runs of the earlier build in
  runs/top-signoff-3.rst and runs/top-signoff-4.rst). On the rebuilt top it
  clears setup, hold and slew at every corner in sign-off's checks
  (runs/top-route-5.rst, top-closure-3), with 2,157 hold delay cells.
- The closure stage's repair round (`make top-closure-repair`, part of
  `make top-closure`): the router's leftover shorts routed again on their
  own nets, and delay cells on the top endpoints that flat timing reads
  under 4 ps of hold (runs/top-repair-1.rst).
- The closure stage's route when a pin loses its access point (DRT-1231):
  the stage lists the cells, stops, and make runs it again from its
  database before the route with those cells' nets taken off
  (`flow/top/route_retry.tcl`). In signoff-all-4 and in the release run
  signoff-all-5 it stopped twice on the same three cells, then routed with
  0 violations; the closed top's whole sign-off run passes 27 checks,
  routing and lvs among them (runs/signoff-all-5.rst).
- Flat timing with the lanes (`make check-flat-timing`): the check now
  takes the port budgets from the top's own registers, as sign-off does at
  pme_top; the 18.2 and 19.7 ps hold misses on port-fed registers came
  from lane registers in the mean. It passes on the repaired top and on the
  change order, both modes, SS and FF.
- The change order (runs/top-eco-4.rst on the top of b6c3a35; top-eco-5
  and the release run signoff-all-5 on the current top): new flops on
  leaves filled by their driver's strength (R17), a buffer on every event
  output, no lane or clock-tree cell added, moved or resized, routed with
  0 violations, and a post-route setup repair on the routed extraction
  (`eco/route_fix.tcl`). It changes 2.19% of the top's cells as sign-off
  counts them. In signoff-all-5 its whole sign-off run passes 28 checks,
  slack, frozen, clocks, equiv, routing, lvs, power and ir among them, and
  the project's scan shift through all 18 chains, flat timing, four-state
  reset of the patched RTL and netlist and the south-centre pin check pass
  on it (`make eco-checks`).
- Hand-off views of both revisions and the lane (`make handoff`,
  runs/handoff-2.rst; written again and checked in signoff-all-4 and
  signoff-all-5, each corner's model in a session of its own), and
  doc/integration.rst for chip integration with the model arcs and drop
  figures of signoff-all-4 and top-eco-5, which signoff-all-5 repeats.
- Project checks: cell count by kind
  (checks/README.rst).

Open (the `tool:` rows are in `signoff/pending`):

- The top's drc (both revisions) reads the lane's SRAM tap landings without
  the SRAMs' pins (M4.W.3, listed with `tool:`; 24,215 markers on the base
  in signoff-all-10). Only this keeps the tops from SIGNOFF PASS.
- The top's sign-off times every path across a lane boundary through the
  lane's timing model, and `write_timing_model` writes it without the SDC's
  derates and with one clock-to-output arc for the earliest and latest
  arrival: the model reads hold and setup at the lanes' inputs 9.5 to 29.0
  ps better than sta on the lane itself, and the earliest clock-to-output
  up to 40.9 ps later (run lane-model-1, `make check-model-gap`, a
  measurement outside `make checks`). The top's sign-off alone therefore
  does not bound those paths. Flat timing (`make check-flat-timing`) does,
  and passes (hold +5.2 ps at FF, signoff-all-10), with delay cells that
  the closure repair puts at the lanes' `scan_in[0]` pins, where it had
  read hold 17.8 ps worse than the top's sign-off (signoff-all-7). The
  top's hand-off models come from the same command and read up to 48.8 ps
  better at the inputs and 163.4 ps at the outputs' earliest arrival
  (`make check-model-gap-top`, run lane-model-1); the integration notes give
  the outputs' earliest and latest arrivals.
- The grid straps answer the way sign-off's ir check feeds a hardened
  lane (all its current at the middle of each M6 pin shape); the lane's own
  run takes those shapes as ideal. Neither run models the current spread
  along the lane's M6 straps, which the project does not measure either.
- CI aims at 20 minutes: the CI service's run of 5d9af6c took 2,079 s, that of 9ef35de 2,051 s, that
  of 58d598f 2,041 s, that of b876208 1,440 s; the floor is the bench's
  compile (below), and the testbench of 4acf162 compiles to about 15% more
  C++.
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
| b1d38b6 | as a47ade5; `taskset -c 12-14`, three cores, beside a lane and a top place-and-route run on the other twelve | 36 |
| 699685e | as a47ade5; `taskset -c 12-14`, empty HOME, beside sign-off runs of the top on the other cores | 29 |

In the b1d38b6 row the steps took: model 3 s, cases 2 s, top synthesis 24 s,
its early check 176 s, lane placement 367 s, floorplan check 3 s, the
lane's early check 175 s, function 1,045 s, coverage 1,163 s and mutants
2,171 s, the four side by side. In the 699685e row (10 of 10 passed, 1,766
s): model 2 s, cases 0 s, top synthesis 18 s, its early check 92 s, lane
placement 245 s, floorplan check 3 s, the lane's early check 138 s,
function 858 s, coverage 948 s and mutants 1,764 s.

The wall time follows the other runs' load more than the layout. The last
run used 129 CPU minutes, about two of the seven cores on average. Its
longest step was mutants (39 minutes of build, then 24 of runs). The floor
is set by the bench itself. Verilator inlines the bench's tasks into one
function of about 155,000 lines of C++, whose compile alone takes about 16.5
CPU minutes, and each of the three builds compiles it again.

Other targets: `make lane-place`, `make lane-final`, `make top-place`,
`make top-final`, `make top-closure` (the closure stage on the routed top,
ending with its repair round; `make top-closure-repair` runs the round
alone), `make top-eco` (the change order), `make eco-frozen` (its
`[frozen]` exceptions from both databases), `make handoff` (hand-off views
of both revisions and the lane), `make checks`, `make eco-checks` (the
project's checks on the change order), `make check-model-gap` and
`make check-model-gap-top` (the lane's and the top's timing models against
sta on the block, measurements), `make cases`, and `make signoff`, which rebuilds every level
from a clean checkout to GDS and runs the sign-off command, the project's
own checks and the hand-off views (5 h 47 min with its steps side by side
on 15 CPUs in signoff-all-11, 3 h 46 min on the flow of signoff-all-5, 3 h 51 min in signoff-all-4, 4 h 33 min in signoff-all-1; its steps took
about twice as long on the slower machine of signoff-all-3; outside CI). A stopped run can be resumed: a step
that passed is kept when the command is run again on a checkout whose build
inputs (all but `runs/`, `doc/` and the README) are the same and unchanged
(`flow/signoff.sh` says how; `build/signoff-all/steps.txt` logs each step's
times and result). Its three sign-off runs write their rows to
`runs/signoff.csv`.

ECO and repair stages. Every script of an ECO or a metal change in the
tree runs in `make signoff` at this commit, and none is kept for an earlier
layout only: the lane's ECO stage (`flow/lane/eco.tcl`, its second pass and
`flow/lane/eco_stubs.tcl`, `make lane-eco`, a step of `make signoff` since
commit 934a645; before that it was run by hand, last in signoff-all-6 at
commit a7461f3), the top's closure stage and repair round
(`flow/top/closure.tcl`, `closure_shift.tcl`, `closure_repair.tcl`,
`route_retry.tcl`, and the grid straps of `grid_straps.py`, `make
top-grid-straps`, since 20761cf; `make top-closure` runs them all), and the change order (`eco/`,
`make top-eco`, `make eco-frozen`). `eco/sim_check.tcl` runs the change
order's simulation comparison alone on a database; it is outside the build.

`signoff` is the sign-off command installed on this machine; the project
needs it, and only its SIGNOFF PASS counts as signed off. The project's own
scripts in `checks/` cover only what it does not measure.
