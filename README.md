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

**Current state (interim, commit of this README).** The RTL was repaired at
commit 59ed471 (four faults at the ports, with tests from 4acf162), and the
levels were built again for it in run signoff-all-6 (runs/signoff-all-6.rst,
still running when this was written). Its lane reads SIGNOFF FAIL, 26 checks
passed, with two misses of the design now listed in `signoff/pending`: the
static drop (0.975% on VDD, 0.805% on VSS against 0.8%) and signal slew at
TT and FF (14 pins over 320 ps at TT, worst 322.7 ps; 38 at FF). Sign-off's
power step now runs on the lane (43.6 mW), setup is +7.8 ps and hold +6.7 ps,
and the worst-case testbench run reads 0.5000 byte a cycle. Every other
figure below is still that of release 1.0 on the RTL before the repair.

**Release 1.0 is commit b876208. It is not signed off.** The release run
signoff-all-5, `make signoff` as one command at b876208 in a clean working
tree with an empty build folder (3 h 46 min on 15 CPUs,
runs/signoff-all-5.rst), ran every step to its end: both levels and the
change order to GDS, the three whole sign-off runs, the project's checks
and the hand-off views. No level reads SIGNOFF PASS, so no `--release` run
was made. Every level reads SIGNOFF OPEN, which means that all that failed
is on the pending list (`signoff/pending`):

- `pme_lane`: SIGNOFF OPEN, 26 checks passed. Open: power and ir. The
  command stops on the locked register-file entries of `macro_mw` (0.0);
  this is a `tool:` row, tried again in this run and in lane-pwr-6.
- `pme_top`: SIGNOFF OPEN, 27 checks passed. Setup is +59.4 ps, hold
  +7.2 ps and IR 1.18%. Open:
  - drc: 22,899 M4.W.3 markers at the lane's SRAM tap landings, read
    without the SRAMs' pins (a `tool:` row);
  - levels: there is no passing lane run.
- `pme_top_eco`: SIGNOFF OPEN, 28 checks passed, with lock, frozen and
  slack among them. Setup is +10.8 ps, hold +3.3 ps, and the change order
  touches 2.19% of the top's cells. Open: drc (23,862 markers, the same
  `tool:` row) and levels.
- The project's checks all pass on the change order. On the base all pass
  but two, both pending rows with three attempts each:
  - the lane's clock skew: 73.9 ps at SS against 50 ps;
  - the lane's drop stand-in: 0.88% against 0.8%.

  The top's skew passes: 52.0 ps on its own registers and 97.5 ps flat at
  SS, against 100 ps.

So the design is not signed off, for two kinds of reason:

- **Faults of the sign-off command**, listed with `tool:`. These are the
  lane's power and ir, and the drc of both top revisions. The `levels` rows
  wait on the lane's power and ir.
- **Misses of the design** that have each had three different attempts.
  These are the lane's clock skew and its static drop. Each stays open with
  its best figure and cause, and the release is made from the best routed
  databases.

Every database of signoff-all-5 is that of the runs before it:

- the top up to the closed top: byte for byte the same as signoff-all-4;
- the change order: the same DEF as top-eco-5;
- the lane: its DEF and netlist are the same, though the `.odb` file is
  not.

The figures below are those of the release run signoff-all-5 (commit
b876208) unless a row names another run.

![routed lane](runs/lane_routed.png)

The routed lane, 112.4 x 123.4 um (run lane-route-3, the same layout as
the lane of signoff-all-5): the four node banks
along the south edge with the fetch pipeline's channel between B1 and B2,
the segment buffer halves over B1 and B2 and the flow memory at the
north-west corner. Every SRAM carries its own M5 straps (red), which tap its
M4 supply rails every 1.5 um. The channel holds most of the logic.

![routed top](runs/top_routed.png)

The routed top, closed variant after its repair round, 1,100 x 151.7 um
(run signoff-all-4, whose closed top signoff-all-5 rebuilt byte for byte;
the final report's picture, `make top-routed-image
TOP_VARIANT=closed`): eight lanes in one row under the 16 um north band
(ingress, broadcast bus, register crossing) and over the 10 um south band
(merge tree, read-back), APB at the west end and the event output at the
east end. The final report's congestion map and worst path are
`runs/top_congestion.png` and `runs/top_worst_path.png`. The change order's
south centre, routed on that top and repaired after the route, is
`runs/top_eco_south.png` (run top-eco-5, the same DEF as signoff-all-5's
change order; `make top-eco-image`, new cells
outlined in red; the 46 event pins along the bottom edge).

## Targets and measured figures

Base revision (`pme_lane`, `pme_top`):

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per lane (`lane_gbps`) | at least 4.0 Gb/s | 5.87 Gb/s (46.96 Gb/s over 8 lanes) | signoff-all-5, testbench test=workload |
| peak throughput per lane (`lane_peak_gbps`) | at least 7.5 Gb/s | 7.88 Gb/s (63.02 Gb/s over 8 lanes) | signoff-all-5, testbench test=peak |
| worst case, one failure hop per byte | one byte in two cycles | 0.511 bytes a cycle per lane | signoff-all-5, testbench test=worst |
| packet-ordered traffic (R1) | stated, no target | 3.99 Gb/s for the block | signoff-all-5, testbench test=packet |
| lane setup and hold, sign-off | no negative slack | setup +3.3 ps at SS, hold +7.9 ps at FF, no ECO stage | runs/signoff-all-5.rst |
| lane slew, capacitance, fanout | at most 320 ps | no pin over at any corner, worst 265 ps at SS (51 pins over, 392 ps, before the slew margin) | runs/signoff-all-5.rst, runs/lane-signoff-4.rst |
| lane IR drop, static | at most 0.8% | open: 0.88% on VDD, 0.53% on VSS at 43.6 mW by `checks/lane_ir.tcl`, over the limit at one row fragment whose VDD strap the SRAMs' halo cut (1.12% on the earlier grid); sign-off's power step stops on the locked `macro_mw` of 0.0 (`tool:` row, again in signoff-all-5 and lane-pwr-6). The grid with that strap restored reads 0.24% at placement; its routed lane missed setup | runs/signoff-all-5.rst, runs/lane-grid-3.rst |
| lane clock insertion | as short as the tree allows | 226.4 ps at SS, 135.9 ps at FF at the clock-tree stage (259.2 and 145.4 before); 224.0 ps mean at SS routed | runs/lane-route-3.rst, runs/signoff-all-5.rst |
| lane DRC, LVS, equivalence, RTL match, crossings, clocks | clean | pass | runs/signoff-all-5.rst |
| lane die area | at most 14,100 um2 | 13,866 um2 (112.4 x 123.4 um) | runs/signoff-all-5.rst |
| top setup, sign-off | no negative slack | +59.4 ps at SS (closed variant after its repair round; +22.8 ps on the top of b6c3a35) | runs/signoff-all-5.rst |
| top hold, sign-off | no negative slack | +7.2 ps at FF in both modes (-7.9 ps at FF before the closure stage) | runs/signoff-all-5.rst |
| top clock slew and skew | 60 ps at TT; 50 ps port skew | pass: clock pins at most 44.3 ps at TT, port skew 21.2 ps, mean latency 600.3 ps at SS, skew 48.2 ps as sign-off counts it | runs/signoff-all-5.rst |
| top slew, sign-off | at most 320 ps | no pin over, worst 283.1 ps at SS (29 slew and capacitance items before the closure stage) | runs/signoff-all-5.rst |
| top power and IR drop | drop at most 2.2% in the top | 9.38 mW of the top's own cells on the workload at TT (clock 2.93 mW); 1.14% on VDD (7.98 mV), 1.18% on VSS (8.25 mV) | runs/signoff-all-5.rst |
| top rtl check | every register matched | 3,621 of 3,621 proved on the new synthesis (846 differed before) | runs/signoff-all-5.rst, runs/top-rtl-1.rst |
| top DRC, LVS | clean | lvs and routing pass; drc open: 22,899 M4.W.3 markers, the lane's SRAM tap landings without the SRAMs' pins (the command's fault, a `tool:` row) | runs/signoff-all-5.rst |
| flat timing across both levels | no negative slack | pass in both modes at SS and FF: setup +3.3 ps at SS (inside a lane), hold +6.8 ps at FF in func and +5.1 ps in shift, +21.0 ps at SS | checks/flat_sta.sh, runs/signoff-all-5.rst |
| clock skew | lane 50 ps, flat 100 ps | open on the lane: 73.9 ps at SS (41.3 ps at FF); the top passes: own registers 52.0 ps, flat 97.5 ps at SS (33.6 and 54.7 ps at FF) | checks/flat_sta.sh skew, runs/signoff-all-5.rst |
| top die area | at most 169,000 um2 | 166,927 um2 (1,100.1 x 151.7 um) | runs/signoff-all-5.rst |
| placed cells, 8 lanes and the top | about 208,000 | 249,284: 8 x 28,859 and 18,412, routed (closed top after its repair round) | checks/cell_kinds.tcl, runs/signoff-all-5.rst |
| lane utilization | 52% at synthesis | 51.9% at synthesis, 61.5% routed | checks/utilization.tcl, runs/signoff-all-5.rst |
| SLVT share of cells | at most 32% | lane 9.4%, top 7.7%, routed (closed top) | checks/vt_mix.tcl, runs/signoff-all-5.rst |
| scan shift, four-state reset | every chain, every level | pass: 2 chains in the lane (5,577 flops), 18 in the top (48,209); reset of both levels' RTL and netlists | checks/scan.sh, checks/xreset.sh, runs/signoff-all-5.rst |
| line and branch coverage | 90% | top 99.7% and 99.7%, lane 100% and 100% | runs/signoff-all-5.rst |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20, lane 29 of 30 and 16 of 20 | runs/signoff-all-5.rst |

Change-order revision (`pme_top_eco`: event pins at the south centre, one
register stage there, 500 ps port budgets):

| target | specification | measured | run |
|---|---|---|---|
| ECO size | at most 3% of the top's cells added or moved | 2.19% by sign-off's `eco_changed_pct` goal (394 added, 0 moved, 841 removed); 399 of 18,404 (2.17%) by the stage's count before its post-route repair, which took one delay cell away | runs/signoff-all-5.rst |
| frozen base | no lane or clock-tree cell added, moved or resized, no new leaf | pass: sign-off's `frozen` check, every exception listed; 10 clock cells of the removed east stage removed, 0 added, moved or resized | runs/signoff-all-5.rst |
| setup and hold, sign-off | no negative slack | setup +10.8 ps at SS (`evt_ready` to the merge root; -7.0 ps before the post-route repair), hold +3.3 ps at FF | runs/signoff-all-5.rst |
| event outputs at 500 ps output delay | no negative slack | +138.1 ps at SS (`evt_valid`), output hold +94.2 ps at SS | runs/signoff-all-5.rst |
| clock slew and port skew | 60 ps at TT; 50 ps | 54.8 ps at TT; port skew 22.3 ps at SS | runs/signoff-all-5.rst |
| slew and capacitance | at most 320 ps | no pin over at any corner, worst 283.1 ps at SS | runs/signoff-all-5.rst |
| power and IR drop | drop at most 2.2% in the top | 9.18 mW (clock 2.89 mW); 1.14% on VDD, 1.18% on VSS | runs/signoff-all-5.rst |
| DRC, LVS, equivalence | clean | lvs, routing and equiv pass; drc open: 23,862 M4.W.3 markers (the same `tool:` row as the base) | runs/signoff-all-5.rst |
| south-centre pins | event interface at the centre of the south edge | pass: sign-off's goal and `checks/top_pins.tcl` | runs/signoff-all-5.rst |
| flat timing, scan, reset | as the base | pass: flat timing in both modes at SS and FF (hold +3.3 ps at FF), 18 chains (48,163 flops), four-state reset of the patched RTL and netlist | runs/signoff-all-5.rst |

Every figure in both tables comes from the release run signoff-all-5
(`make signoff` at b876208 from an empty build folder) unless its row
names another run. Its databases are those of the earlier runs of record:
the lane of lane-route-3 and lane-route-4, the top of signoff-all-4, and
the change order of top-eco-5. The clock-tree-stage insertion comes from
lane-route-3. The earlier figures, of commit b6c3a35 and its clock tree,
are in runs/signoff-all-1.rst. This README, the run records and
`signoff/pending` stand at the commit that holds them. The CI service's
run of b876208 passed in 1,440 s (24 minutes).
The throughput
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

- Specification, interface and review table (`doc/`), with the reading of
  the new clock plan (R17 closed by the change order's clock check; R18 and R19 open below).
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
- Project checks: cell count by kind, and a stand-in for the lane's drop
  (checks/README.rst).

Open, each with its figure in `signoff/pending`:

- Lane power and IR: the locked limits add 0.0 mW to the register files,
  and the sign-off command takes only `macro_mw` entries above zero, so its
  power and ir checks stop (a fault of the command, listed with `tool:`;
  tried again with signoff 1.6d in lane-signoff-5, lane-pwr-3 to lane-pwr-6
  and the release runs signoff-all-4 and signoff-all-5).
  `checks/lane_ir.tcl` stands in: 0.88% on the routed lane, at rows whose
  VDD strap at x = 71.7 um the SRAMs' halo took away. Third attempt: the
  core's M5 straps three tracks west keep that strap (0.24% VDD, 0.26% VSS
  at placement, runs/lane-grid-3.rst), now a flow option
  (`LANE_M5_OFFSET=0.156`). That lane, routed, missed setup by 33.6 ps on
  the evt_ready input and had 26 slew pins at SS in sign-off's timing
  checks, where the lane of record meets both, so the lane of record keeps
  the first grid; its drop and whole run are not done.
- Levels: both top configurations' `levels` check waits for a passing lane
  run, which the fault above prevents.
- The top's drc (both revisions) reads the lane's SRAM tap landings without
  the SRAMs' pins (M4.W.3, 22,899 markers on the base and 23,862 on the
  change order in signoff-all-5, listed with `tool:`).
- Clock skew (`make check-clock-skew`): the lane alone spreads 73.9 ps at
  SS against 50 ps (lane-route-5 moved its earliest register to a leaf,
  52.9 ps, but that lane missed setup, so the move is off). The top
  passes in the release runs signoff-all-4 and signoff-all-5: 52.0 ps on its own registers and
  97.5 ps flat at SS against 100 ps (200.8 and 129.0 ps on the top of
  b6c3a35). Three attempts were made at the top: delay stages by group
  against the earlier and the current views (top-route-4, top-route-5), and a
  spacing rule on the trunk with stages by region from the routed
  extraction (top-route-6), which is the one that holds. In the lane every
  register behind the class table's clock gates arrives later than every
  free register (225.5 to 253.7 against 200.9 to 223.7 ps at SS); feeding
  the gates from earlier tree nets, tried at the clock-tree stage, made
  the spread worse, and is off (runs/lane-clock-gates-1.rst). The tree is
  balanced on estimates that take every clock wire as M5, where they read
  20.4 ps of spread, but only 8% of the gated nets' routed wire lies on M5
  or above. The tree built on an M3 estimate and routed reads 55.6 ps,
  from the early side only, and misses setup by 24.2 ps, so it is not used
  (runs/lane-clock-wires-1.rst). The lane's miss stays open
  with its best figure; review findings R18 and R19 stay open with it.
- Release 1.0 (commit b876208, run signoff-all-5) is not signed off. Every
  level and both revisions were rebuilt from an empty build folder in one
  `make signoff`, and every level reads SIGNOFF OPEN. Open are the `tool:`
  rows, the levels that wait on them, and two misses of the design that
  have each had three attempts: the lane's drop (attempts listed in its
  pending row, the last in lane-grid-3) and the lane's skew (lane-route-5,
  lane-clock-gates-1, lane-clock-wires-1). No `--release` run was made,
  because the command's release bars allow nothing open.
- CI aims at 20 minutes: the CI service's run of b876208 took 1,440 s (24
  minutes), and a clean clone of 699685e passed in 29 minutes on three
  cores beside sign-off runs; the floor is the bench's compile (below).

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
project's checks on the change order), `make cases`, and `make signoff`, which rebuilds every level
from a clean checkout to GDS and runs the sign-off command, the project's
own checks and the hand-off views (3 h 46 min with its steps side by side
on 15 CPUs in signoff-all-5, 3 h 51 min in signoff-all-4, 4 h 33 min in signoff-all-1; its steps took
about twice as long on the slower machine of signoff-all-3; outside CI). A stopped run can be resumed: a step
that passed is kept when the command is run again on a checkout whose build
inputs (all but `runs/`, `doc/` and the README) are the same and unchanged
(`flow/signoff.sh` says how; `build/signoff-all/steps.txt` logs each step's
times and result). Its three sign-off runs write their rows to
`runs/signoff.csv`.

`signoff` is the sign-off command installed on this machine; the project
needs it, and only its SIGNOFF PASS counts as signed off. The project's own
scripts in `checks/` cover only what it does not measure.
