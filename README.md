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

**Not signed off; release 1.0 not made.** The release run signoff-all-4,
`make signoff` as one command at commit c59caa6 from an empty build folder
(3 h 51 min on 15 CPUs, runs/signoff-all-4.rst), ran every step to its
end. Its databases up to the routed top are byte for byte those of the
earlier runs, on another machine.

- The lane's whole sign-off run reads SIGNOFF OPEN with 26 checks passing.
  Only power and ir are open: the command's fault on the locked
  register-file entries, a `tool:` row.
- The top, closed by its closure stage and repair round with 0 router
  violations, reads SIGNOFF OPEN with 27 checks passing. Setup is
  +59.4 ps, hold +7.2 ps, IR 1.18%. Only drc (a `tool:` row) and levels
  (no passing lane run) are open.
- The project's checks pass but for two pending rows: the lane's clock skew
  (73.9 ps against 50) and its drop stand-in (0.88% against 0.8%). The top's
  skew now passes: 52.0 ps on its own registers and 97.5 ps flat at SS,
  against 100 ps.
- The change order failed two sign-off checks that are no pending rows:
  - `slack`: -6.6 ps from `evt_ready`. The stage judged a gate's move along
    the port's delay cells on placement estimates, 54 ps off the routed
    hold.
  - `frozen`: its exception list had been generated on the earlier base.

Both faults are fixed since: a post-route setup repair stage
(`eco/route_fix.tcl`) and the exceptions generated again on this base.
Run on signoff-all-4's own databases (runs/top-eco-5.rst), the change order
reads SIGNOFF OPEN with 27 checks passing (setup +10.8 ps, hold +3.3 ps;
only drc, a `tool:` row, and levels open). No whole run of the fixed commit exists yet. The
release run of 1.0 is the next whole `make signoff`, at the commit that
holds this README (State, below).

The figures below are those of signoff-all-4 (commit c59caa6) for the lane
and the top, and of top-eco-5 for the change order, unless a row names
another run.

![routed lane](runs/lane_routed.png)

The routed lane, 112.4 x 123.4 um (run lane-route-3, the same database as
the lane of signoff-all-4): the four node banks
along the south edge with the fetch pipeline's channel between B1 and B2,
the segment buffer halves over B1 and B2 and the flow memory at the
north-west corner. Every SRAM carries its own M5 straps (red), which tap its
M4 supply rails every 1.5 um. The channel holds most of the logic.

![routed top](runs/top_routed.png)

The routed top, closed variant after its repair round, 1,100 x 151.7 um
(run signoff-all-4, the final report's picture, `make top-routed-image
TOP_VARIANT=closed`): eight lanes in one row under the 16 um north band
(ingress, broadcast bus, register crossing) and over the 10 um south band
(merge tree, read-back), APB at the west end and the event output at the
east end. The final report's congestion map and worst path are
`runs/top_congestion.png` and `runs/top_worst_path.png`. The change order's
south centre, routed on that top and repaired after the route, is
`runs/top_eco_south.png` (run top-eco-5, `make top-eco-image`, new cells
outlined in red; the 46 event pins along the bottom edge).

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per lane (`lane_gbps`) | at least 4.0 Gb/s | 5.87 Gb/s (46.96 Gb/s over 8 lanes) | testbench test=workload |
| peak throughput per lane (`lane_peak_gbps`) | at least 7.5 Gb/s | 7.88 Gb/s (63.02 Gb/s over 8 lanes) | testbench test=peak |
| worst case, one failure hop per byte | one byte in two cycles | 0.511 bytes a cycle per lane | testbench test=worst |
| packet-ordered traffic (R1) | stated, no target | 3.99 Gb/s for the block | testbench test=packet |
| lane setup and hold, sign-off | no negative slack | setup +3.3 ps at SS, hold +7.9 ps at FF, no ECO stage | runs/signoff-all-4.rst (as lane-signoff-5) |
| lane slew, capacitance, fanout | at most 320 ps | no pin over at any corner, worst 265 ps at SS (51 pins over, 392 ps, before the slew margin) | runs/lane-signoff-5.rst, runs/lane-signoff-4.rst |
| lane IR drop, static | at most 0.8% | 0.88% on VDD, 0.53% on VSS at 43.6 mW by `checks/lane_ir.tcl`, over the limit at one row fragment whose VDD strap the SRAMs' halo cut (1.12% on the earlier grid); sign-off's power step stops on the locked `macro_mw` of 0.0 (again with signoff 1.6d in lane-signoff-5 and signoff-all-4). The grid with that strap restored reads 0.24% at placement; its routed lane missed setup | runs/signoff-all-4.rst, runs/lane-signoff-5.rst, runs/lane-grid-3.rst |
| lane clock insertion | as short as the tree allows | 226.4 ps at SS, 135.9 ps at FF at the clock-tree stage (259.2 and 145.4 before) | runs/lane-route-3.rst |
| lane DRC, LVS, equivalence, RTL match, crossings, clocks | clean | pass | runs/signoff-all-4.rst (as lane-signoff-5) |
| lane die area | at most 14,100 um2 | 13,866 um2 (112.4 x 123.4 um) | runs/lane-route-3.rst |
| top setup, sign-off | no negative slack | +59.4 ps at SS (closed variant after its repair round; +22.8 ps on the top of b6c3a35) | runs/signoff-all-4.rst |
| top hold, sign-off | no negative slack | +7.2 ps at FF in both modes (-7.9 ps at FF before the closure stage) | runs/signoff-all-4.rst |
| top clock slew and skew | 60 ps at TT; 50 ps port skew | pass: clock pins at most 44.3 ps at TT, port skew 21.2 ps, mean latency 600.3 ps at SS, skew 48.2 ps as sign-off counts it | runs/signoff-all-4.rst |
| top slew, sign-off | at most 320 ps | no pin over, worst 283.1 ps at SS (29 slew and capacitance items before the closure stage) | runs/signoff-all-4.rst |
| top power and IR drop | drop at most 2.2% in the top | 9.38 mW of the top's own cells on the workload at TT (clock 2.93 mW); 1.14% on VDD (7.98 mV), 1.18% on VSS (8.25 mV) | runs/signoff-all-4.rst |
| top rtl check | every register matched | 3,621 of 3,621 proved on the new synthesis (846 differed before) | runs/top-rtl-1.rst |
| top DRC, LVS | clean | lvs and routing pass; drc reads 22,899 M4.W.3 markers, the lane's SRAM tap landings without the SRAMs' pins (the command's fault, a `tool:` row) | runs/signoff-all-4.rst |
| flat timing across both levels | no negative slack | pass in both modes at SS and FF: setup +3.3 ps at SS (inside a lane), hold +6.8 ps at FF in func and +5.1 ps in shift, +21.0 ps at SS | checks/flat_sta.sh, runs/signoff-all-4.rst |
| clock skew | lane 50 ps, flat 100 ps | fail on the lane: 73.9 ps at SS (41.3 ps at FF); the top passes: own registers 52.0 ps, flat 97.5 ps at SS (33.6 and 54.7 ps at FF) | checks/flat_sta.sh skew, runs/signoff-all-4.rst |
| top die area | at most 169,000 um2 | 166,927 um2 (1,100.1 x 151.7 um) | runs/top-route-5.rst |
| placed cells, 8 lanes and the top | about 208,000 | 249,284: 8 x 28,859 and 18,412, routed (closed top after its repair round) | checks/cell_kinds.tcl, runs/signoff-all-4.rst |
| lane utilization | 52% at synthesis | 51.9% at synthesis, 61.5% routed (lane-route-4) | checks/utilization.tcl |
| SLVT share of cells | at most 32% | lane 9.4%, top 7.7%, routed (closed top) | checks/vt_mix.tcl, runs/signoff-all-4.rst |
| line and branch coverage | 90% | top 99.7% and 99.7%, lane 100% and 100% | runs/signoff-all-4.rst |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20, lane 29 of 30 and 16 of 20 | runs/signoff-all-4.rst |
| ECO size | at most 3% of the top's cells added or moved | 398 of 18,404 (2.16%) by the stage's count after its post-route repair, 2.19% by sign-off's `eco_changed_pct` goal (passes); no lane or clock-tree cell added, moved or resized; routed with 0 router violations; sign-off setup +10.8 ps (-6.6 ps before the post-route repair, signoff-all-4), hold +3.3 ps, clock slew 54.8 ps at TT, south-centre pins pass | runs/top-eco-5.rst |

The lane's and the top's figures come from the release run signoff-all-4
(`make signoff` at c59caa6 from an empty build folder): the lane, byte for
byte the lane of record (lane-route-4) and its whole sign-off run, which
repeats lane-signoff-5's figures; the top built from synthesis, closed and
repaired in the same command, its whole sign-off run, and the project's
checks on both. The clock insertion and die area rows come from
lane-route-3, whose database that lane is. The change order's figures come
from top-eco-5: the stage of signoff-all-4 on that top, with the post-route
repair and exception list of the commit that holds this README run on its
routed database, and a whole sign-off run of the result. The earlier
figures, of commit b6c3a35 and its clock tree, are in runs/signoff-all-1.rst.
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
  under 4 ps of hold (runs/top-repair-1.rst).
- The closure stage's route when a pin loses its access point (DRT-1231):
  the stage lists the cells, stops, and make runs it again from its
  database before the route with those cells' nets taken off
  (`flow/top/route_retry.tcl`). In the release run signoff-all-4 it stopped
  twice, then routed with 0 violations; the closed top's whole sign-off run
  passes 27 checks, routing and lvs among them (runs/signoff-all-4.rst).
- Flat timing with the lanes (`make check-flat-timing`): the check now
  takes the port budgets from the top's own registers, as sign-off does at
  pme_top; the 18.2 and 19.7 ps hold misses on port-fed registers came
  from lane registers in the mean. It passes on the repaired top and on the
  change order, both modes, SS and FF.
- The change order (runs/top-eco-4.rst on the top of b6c3a35; runs
  signoff-all-4 and top-eco-5 on the current top): new flops on leaves
  filled by their driver's strength (R17), a buffer on every event output,
  no lane or clock-tree cell added, moved or resized, routed with 0
  violations; since top-eco-5 a post-route setup repair on the routed
  extraction (`eco/route_fix.tcl`). On the current top it changes 2.16% of
  the top's cells (2.19% as sign-off counts them), and its whole sign-off
  run passes 27 checks, slack, frozen, clocks, equiv, routing, lvs,
  power and ir among them; the project's scan shift through all 18 chains,
  flat timing and the south-centre pin check pass on it, as four-state
  reset of the patched RTL and netlist did in signoff-all-4 (`make
  eco-checks`).
- Hand-off views of both revisions and the lane (`make handoff`,
  runs/handoff-2.rst; written again and checked in signoff-all-4), and
  doc/integration.rst for chip integration with the model arcs and drop
  figures of handoff-2 (the top of b6c3a35; not yet updated to
  signoff-all-4's views).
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
  SS against 50 ps (lane-route-5 moved its earliest register to a leaf,
  52.9 ps, but that lane missed setup, so the move is off). The top now
  passes in the release run signoff-all-4: 52.0 ps on its own registers and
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
- The change order in the release run signoff-all-4 failed sign-off on
  slack (-6.6 ps from `evt_ready`) and frozen (exceptions of the earlier
  base). Both are fixed and the fix reads SIGNOFF OPEN (27 passed; drc and
  levels open, as at the base) on that run's
  databases (runs/top-eco-5.rst), but no whole run of the fixed commit
  exists.
- Release 1.0 is not made. Every level and both revisions were rebuilt
  from an empty build folder in one `make signoff` (signoff-all-4). Open
  are the `tool:` rows, the levels that wait on them, the lane's drop
  (three attempts, best figure in `signoff/pending`), the lane's skew, and
  the change order's two fixed faults. The lane's skew has now had three
  attempts (lane-route-5, lane-clock-gates-1, lane-clock-wires-1), so it
  stays open with its best figure, as the drop does. The next whole
  `make signoff`, at the commit that holds this README, is the release run
  from the best databases; it will say plainly that the design is not
  signed off.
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
own checks and the hand-off views (3 h 51 min with its steps side by side
on 15 CPUs in signoff-all-4, 4 h 33 min in signoff-all-1; its steps took
about twice as long on the slower machine of signoff-all-3; outside CI). A stopped run can be resumed: a step
that passed is kept when the command is run again on a checkout whose build
inputs (all but `runs/`, `doc/` and the README) are the same and unchanged
(`flow/signoff.sh` says how; `build/signoff-all/steps.txt` logs each step's
times and result). Its three sign-off runs write their rows to
`runs/signoff.csv`.

`signoff` is the sign-off command installed on this machine; the project
needs it, and only its SIGNOFF PASS counts as signed off. The project's own
scripts in `checks/` cover only what it does not measure.
