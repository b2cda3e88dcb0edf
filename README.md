# Dunnage-PME

Dunnage-PME is an eight-lane Aho-Corasick string-match engine for an IPS/DPI
processor, built in ASAP7 at 1.0 GHz. The top takes 64-byte payload segments
on a 128-bit valid/ready stream, steers each one to the lane that owns its
flow, and merges the lanes' match events (flow, byte offset, node) onto one
valid/ready output. Each lane scans four segments at once through a
four-context node fetch pipeline over 1,024 nodes in four 256x128 SRAM banks.
The host loads the automaton and reads counters over APB on its own clock.

The design has two levels: the lane `pme_lane` (seven SRAMs), hardened once
and placed eight times, and the top `pme_top`. It is not signed off, and
release 1.0 has not been made.

**Not signed off; release 1.0 not made.** The clock trunk has had its third
attempt on skew since the figures below were made (runs/top-route-6.rst,
commit 2d21b5d): a spacing rule on the trunk's nets and stages by region
from the routed extraction, which on the routed top before its closure
stage reads 51.2 ps (own registers) and 98.9 ps (flat) at SS against the
project's 100 ps, with setup +51.0 ps and two hold endpoints left for the
closure stage. The lane's own skew stays at 73.9 ps (runs/lane-route-5.rst).
Two release runs, `make signoff` from an empty build folder, have not
completed. The first, at 2d21b5d (runs/signoff-all-2.rst), rebuilt the lane
and the routed top byte for byte as those runs, but the top's closure
stage stopped on a pin without an access point (DRT-1231), its full
reroute left 346 router violations and the repair round stopped on the
same error. The second, at c3b366c on a newly provisioned, slower machine
(runs/signoff-all-3.rst), rebuilt the lane (its whole sign-off run again
SIGNOFF OPEN with 26 checks passing, power and ir on the `tool:` rows) and
the routed top; the closure stage met timing on its own extraction (setup
+59.0 ps, hold +8.2 ps at FF, no slew item) but its route, retried in the
same session after each DRT-1231 stop, stayed at 865 violations, and the
run was stopped. The retry now happens outside the session: the stage
lists the cells whose pins lost access and make runs it again from its
database before the route with those cells' nets taken off
(`flow/top/route_retry.tcl`); run again that way on the same build, the
closure route ended with 0 violations in 30 minutes, setup +59.0 ps and
hold +8.2 ps at FF unchanged (runs/signoff-all-3.rst). No closed top, top or change-order sign-off,
project checks or hand-off views came out of either run. Until a whole
run of the current commit lands, the figures below are those of commit
b6c3a35 and its design.

`make signoff` ran once, as one command, in a fresh clone of commit b6c3a35
(run signoff-all-1, 4 h 33 min on 15 CPUs). It rebuilt the
lane, the top and the change order to GDS with the same databases, byte for
byte, as the runs of record below, and the three sign-off runs read the
same figures and verdicts: SIGNOFF OPEN at every level, on the rows that
follow. The figures in this README therefore stand for commit b6c3a35.

Every database was built again from committed files in a clean work area.
The lane came out identical to the lane of record (lane-route-4), and its
whole run (lane-signoff-5) passes every check that can run, 26 of them; its
power and ir checks stop on the locked register-file entries, a fault of
the command (tried again in lane-pwr-3, lane-pwr-4 and lane-pwr-5), and the project's stand-in reads
0.88% of drop against 0.8%. The top was built again from synthesis on the
lane's current abstract (top-route-5), closed on sign-off's parasitics
(top-closure-3) and given a repair round (top-repair-1) that routed the
closure's two shorts again and put delay cells on the 15 endpoints that
flat timing read under 4 ps of hold. Its whole sign-off run
(top-signoff-5) reads SIGNOFF OPEN with 27 checks passing: setup +22.8 ps,
hold +6.4 ps, IR 1.41%, routing and lvs clean; open are only drc (the
command reads the lane's SRAM tap landings without the SRAMs' pins, a
`tool:` row) and levels (the lane has no passing run). The project's flat
timing across both levels now passes in both modes at SS and FF (hold
+3.9 ps at FF); clock skew still fails (lane 73.9 ps, flat 200.8 ps at SS).
The change order, routed on that top (top-eco-4), changes 1.75% of the
top's cells (1.78% as sign-off counts them) with no lane or clock-tree cell added, moved or resized, and
its whole sign-off run reads SIGNOFF OPEN with 28 checks passing, slack
(+29.2 ps setup), clocks, electrical, frozen, equiv, routing, gatesim,
power and ir among them; open are drc and levels, on the base's `tool:`
and lane rows. Neither level, and neither revision, is signed off.

![routed lane](runs/lane_routed.png)

The routed lane, 112.4 x 123.4 um (run lane-route-3): the four node banks
along the south edge with the fetch pipeline's channel between B1 and B2,
the segment buffer halves over B1 and B2 and the flow memory at the
north-west corner. Every SRAM carries its own M5 straps (red), which tap its
M4 supply rails every 1.5 um. The channel holds most of the logic.

![routed top](runs/top_routed.png)

The routed top, closed variant of the rebuilt top after its repair round,
1,100 x 151.7 um (runs top-route-5, top-closure-3 and top-repair-1, the
final report's picture, `make top-routed-image TOP_VARIANT=closed`): eight
lanes in one row under the 16 um north band (ingress, broadcast bus,
register crossing) and over the 10 um south band (merge tree, read-back),
APB at the west end and the event output at the east end. The final
report's congestion map and worst path are `runs/top_congestion.png` and
`runs/top_worst_path.png`. The change order's south centre, routed on that
top, is `runs/top_eco_south.png` (run top-eco-4, `make top-eco-image`, new
cells outlined in red; the 46 event pins along the bottom edge).

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per lane (`lane_gbps`) | at least 4.0 Gb/s | 5.87 Gb/s (46.96 Gb/s over 8 lanes) | testbench test=workload |
| peak throughput per lane (`lane_peak_gbps`) | at least 7.5 Gb/s | 7.88 Gb/s (63.02 Gb/s over 8 lanes) | testbench test=peak |
| worst case, one failure hop per byte | one byte in two cycles | 0.511 bytes a cycle per lane | testbench test=worst |
| packet-ordered traffic (R1) | stated, no target | 3.99 Gb/s for the block | testbench test=packet |
| lane setup and hold, sign-off | no negative slack | setup +3.3 ps at SS, hold +7.9 ps at FF, no ECO stage | runs/lane-signoff-5.rst |
| lane slew, capacitance, fanout | at most 320 ps | no pin over at any corner, worst 265 ps at SS (51 pins over, 392 ps, before the slew margin) | runs/lane-signoff-5.rst, runs/lane-signoff-4.rst |
| lane IR drop, static | at most 0.8% | 0.88% on VDD, 0.53% on VSS at 43.6 mW by `checks/lane_ir.tcl`, over the limit at one row fragment whose VDD strap the SRAMs' halo cut (1.12% on the earlier grid); sign-off's power step stops on the locked `macro_mw` of 0.0 (again with signoff 1.6d in lane-signoff-5). The grid with that strap restored reads 0.24% at placement; its routed lane missed setup | runs/lane-signoff-5.rst, runs/lane-grid-3.rst |
| lane clock insertion | as short as the tree allows | 226.4 ps at SS, 135.9 ps at FF at the clock-tree stage (259.2 and 145.4 before) | runs/lane-route-3.rst |
| lane DRC, LVS, equivalence, RTL match, crossings, clocks | clean | pass | runs/lane-signoff-5.rst |
| lane die area | at most 14,100 um2 | 13,866 um2 (112.4 x 123.4 um) | runs/lane-route-3.rst |
| top setup, sign-off | no negative slack | +22.8 ps at SS (repaired closed variant; +24.5 ps on the earlier build) | runs/top-signoff-5.rst |
| top hold, sign-off | no negative slack | +6.4 ps at FF in both modes (-43.8 ps at SS before the closure stage) | runs/top-signoff-5.rst |
| top clock slew and skew | 60 ps at TT; 50 ps port skew | pass: clock pins at most 44.4 ps at TT, port skew 27.5 ps, mean latency 660.4 ps at SS | runs/top-signoff-5.rst |
| top slew, sign-off | at most 320 ps | no pin over, worst 273.8 ps at SS (53 over before the closure stage) | runs/top-signoff-5.rst |
| top power and IR drop | drop at most 2.2% in the top | 9.48 mW of the top's own cells on the workload at TT (clock 3.00 mW); 1.41% on VDD (9.88 mV), 1.15% on VSS | runs/top-signoff-5.rst |
| top rtl check | every register matched | 3,621 of 3,621 proved on the new synthesis (846 differed before) | runs/top-rtl-1.rst |
| top DRC, LVS | clean | lvs and routing pass; drc reads 24,497 M4.W.3 markers, the lane's SRAM tap landings without the SRAMs' pins (the command's fault, a `tool:` row) | runs/top-signoff-5.rst |
| flat timing across both levels | no negative slack | pass in both modes at SS and FF: setup +3.3 ps at SS (inside a lane), hold +3.9 ps at FF and +14.5 ps at SS | checks/flat_sta.sh, runs/top-repair-1.rst |
| clock skew | lane 50 ps, flat 100 ps | fail: lane 73.9 ps, top's own registers 129.0 ps, flat 200.8 ps at SS | checks/flat_sta.sh skew, runs/top-repair-1.rst |
| top die area | at most 169,000 um2 | 166,927 um2 (1,100.1 x 151.7 um) | runs/top-route-5.rst |
| placed cells, 8 lanes and the top | about 208,000 | 251,518: 8 x 28,859 and 20,646, routed (repaired closed top) | checks/cell_kinds.tcl, runs/top-repair-1.rst |
| lane utilization | 52% at synthesis | 51.9% at synthesis, 61.5% routed (lane-route-4) | checks/utilization.tcl |
| SLVT share of cells | at most 32% | lane 9.4%, top 6.9%, routed (repaired closed top) | checks/vt_mix.tcl |
| line and branch coverage | 90% | top 99.7% and 99.7%, lane 100% and 100% | runs/top-signoff-5.rst, runs/lane-signoff-5.rst |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20, lane 29 of 30 and 16 of 20 | runs/top-signoff-5.rst, runs/lane-signoff-5.rst |
| ECO size | at most 3% of the top's cells added or moved | 362 of 20,638 (1.75%) by the stage's count, 1.78% by sign-off's `eco_changed_pct` goal (passes), on the repaired closed top; no lane or clock-tree cell added, moved or resized; routed with 0 router violations; sign-off setup +29.2 ps, hold +7.9 ps, clock slew 55.4 ps at TT, south-centre pins pass | runs/top-eco-4.rst |

The lane's figures come from the lane rebuilt in a clean work area at
commit b1d38b6 (lane-route-4; flow of d71142a, RTL unchanged since
5d58ae4), identical to the lane of record, and its whole sign-off run at
that commit (lane-signoff-5); the clock insertion and die area rows come
from lane-route-3, whose figures lane-route-4 repeats. The top's rows come
from the top rebuilt at commit b1d38b6 (top-route-5), its closure stage
(top-closure-3, flow of b6da3cb), its repair round (top-repair-1, commit
3f68454) and the whole sign-off run on the result (top-signoff-5,
configuration of 3f68454); the flat timing, skew and cell rows from the
project's checks on that database (checks of 12ae2b0, cell kinds of ce36ee2). The
change order's figures come from the stage of commit 260f4d6 on that top
(top-eco-4) and its whole sign-off run. The bench changed after those runs
(e09d82d: no event judged before the core first enters reset); bench,
coverage, mutants and gatesim ran again with it, as the run records say.
The clean-checkout run signoff-all-1 at b6c3a35 rebuilt these databases
byte for byte (the change order from a netlist that numbers its nets
differently, with two logic cells fewer) and repeated every figure of the
three sign-off runs and of the project's checks.
This README, the run records and `signoff/pending` stand at the commit
that holds them. A clean clone of 699685e, which holds every script and
the bench of these runs, passed CI (10 of 10 steps) in 29 minutes on three
cores.
The throughput
figures rest on the SRAM models in `macros/`, and the timing and power
figures on the typical-only SRAM views with a 10% derate, so both are
estimates.

## State

RTL freeze was declared at commit a5d1c6e. The RTL changed after it for the
review findings R12 to R16 (commit 5d58ae4), for one timing report (the
core-side register decode), and for the top's rtl check: synthesis no longer
recodes state machines, and with eight lanes the RTL builds no register that
the lane count makes constant (commits 683072f, 63c6c3e, 49d4fbd). A later
RTL change needs a reason from a report, a review finding or a failing test.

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
  under 4 ps of hold (runs/top-repair-1.rst). The rebuilt top's whole
  sign-off run passes 27 checks, routing and lvs among them
  (runs/top-signoff-5.rst).
- Flat timing with the lanes (`make check-flat-timing`): the check now
  takes the port budgets from the top's own registers, as sign-off does at
  pme_top; the 18.2 and 19.7 ps hold misses on port-fed registers came
  from lane registers in the mean. It passes on the repaired top and on the
  change order, both modes, SS and FF.
- The change order (runs/top-eco-4.rst): 1.75% of the top's cells by the
  stage's count (1.78% by sign-off's `eco_changed_pct`), no lane
  or clock-tree cell added, moved or resized, routed with 0 violations;
  sign-off's slack, clocks (new flops on leaves filled by their driver's
  strength, R17), electrical (a buffer on every event output), frozen,
  equiv, routing, lvs, power and ir pass; the project's scan shift through
  all 18 chains, flat timing, four-state reset of the patched RTL and
  netlist, and the south-centre pin check pass (`make eco-checks`).
- Hand-off views of both revisions and the lane (`make handoff`,
  runs/handoff-2.rst), and doc/integration.rst for chip integration with
  this build's model arcs and drop figures.
- Project checks: cell count by kind, and a stand-in for the lane's drop
  (checks/README.rst).

Open, each with its figure in `signoff/pending`:

- Lane power and IR: the locked limits add 0.0 mW to the register files,
  and the sign-off command takes only `macro_mw` entries above zero, so its
  power and ir checks stop (a fault of the command, listed with `tool:`;
  tried again with signoff 1.6d in lane-signoff-5, lane-pwr-3 and lane-pwr-4).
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
  the SRAMs' pins (M4.W.3, 24,497 markers on the base, listed with
  `tool:`).
- Clock skew (`make check-clock-skew`): the lane alone spreads 73.9 ps at
  SS against 50 ps; flat over both levels the repaired closed top spreads
  200.8 ps at SS, its own registers 129.0 ps, against 100 ps. The trunk is
  balanced against the lane's true insertion, but sign-off's extraction
  puts the east half's lane clock pins 30 ps early and the south band's
  east end 40 ps late, which neither the placement nor the global-route
  estimates show (`make top-clock-groups`, runs/top-route-5.rst). Attempts:
  delay stages by group against the earlier and the current views
  (top-route-4, top-route-5), and hold delay cells in the closure stage and
  its repair round, which fix timing but not skew. Balancing the trunk on
  the routed extraction, and a shorter lane tree, are not built. Review
  findings R18 and R19 stay open with it.
- The change order's whole sign-off run (runs/top-eco-4.rst) reads SIGNOFF
  OPEN with 28 checks passing; drc and levels are open for the base's
  reasons above. Its first run failed gatesim on the synthesised ECO
  netlist, where the bench judged a random event on the first clock edge
  after power-up, before the core enters reset; the bench now judges none
  before then (e09d82d), and the second run passes gatesim 24 of 24.
- Release 1.0 is not made. `make signoff` from a clean checkout now runs
  (signoff-all-1 at b6c3a35, every step done, sign-off OPEN at each level,
  the project's checks failing only on clock skew and the lane's drop
  stand-in), but the design is not signed off, and the clock-skew targets
  have had two attempts of the three that a release from the best
  database would need. The routed trunk's wires were read toward the third
  (runs/top-clock-wires-1.rst): it lies on M6 as planned and extracts as
  the platform's layer RC plus vias, and by region the extracted arrivals
  step between the strip's halves (the east lanes and north regions 20 to
  40 ps early, south regions 4 to 6 40 to 60 ps late) where the estimates
  are flat, so the next attempt is a balance by region on the routed
  extraction, with a shorter lane tree.
- CI aims at 20 minutes: a clean clone of 699685e passed in 29 minutes on
  three cores beside sign-off runs, and the CI service's run of 0a4a900
  took 1,369 s (about 23 minutes); the floor is the bench's compile
  (below).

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
own checks and the hand-off views (4 h 33 min with its steps side by side
on 15 CPUs in signoff-all-1; its first steps took about twice as long on
the slower machine of signoff-all-3; outside CI). A stopped run can be resumed: a step
that passed is kept when the command is run again on a checkout whose build
inputs (all but `runs/`, `doc/` and the README) are the same and unchanged
(`flow/signoff.sh` says how; `build/signoff-all/steps.txt` logs each step's
times and result). Its three sign-off runs write their rows to
`runs/signoff.csv`.

`signoff` is the sign-off command installed on this machine; the project
needs it, and only its SIGNOFF PASS counts as signed off. The project's own
scripts in `checks/` cover only what it does not measure.
