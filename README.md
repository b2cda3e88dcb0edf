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
release 1.0 has not been made. The lane's whole run (lane-signoff-4) passes
every check that can run; its power and ir checks stop on the locked
register-file entries, a fault of the command. The top's whole run on its
closed variant (top-signoff-4) reads SIGNOFF OPEN: 26 checks pass, among
them slack, electrical, clocks, lvs, power, ir, equivalence, the rtl check,
the bench, gate-level simulation and mutants, and the three that do not are
listed. Its drc markers are the lane's SRAM tap landings, which the command
reads without the SRAMs' pins (listed as its fault), its database carries
the lane's earlier abstract (`macros`), and its `levels` check waits for a
passing lane. The change order has been applied to
the closed top and routed, but misses setup and leaves router violations
(top-eco-2).

![routed lane](runs/lane_routed.png)

The routed lane, 112.4 x 123.4 um (run lane-route-3): the four node banks
along the south edge with the fetch pipeline's channel between B1 and B2,
the segment buffer halves over B1 and B2 and the flow memory at the
north-west corner. Every SRAM carries its own M5 straps (red), which tap its
M4 supply rails every 1.5 um. The channel holds most of the logic.

![routed top](runs/top_routed.png)

The routed top, closed variant, 1,100 x 151.7 um (run top-closure-2, the
final report's picture): eight lanes in one row under the 16 um north band
(ingress, broadcast bus, register crossing) and over the 10 um south band
(merge tree, read-back), APB at the west end and the event output at the
east end. The final report's congestion map and worst path are
`runs/top_congestion.png` and `runs/top_worst_path.png`. The change order's south centre, routed on
the closed top, is `runs/top_eco_south.png` (run top-eco-2, new cells
outlined in red).

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per lane (`lane_gbps`) | at least 4.0 Gb/s | 5.87 Gb/s (46.96 Gb/s over 8 lanes) | testbench test=workload |
| peak throughput per lane (`lane_peak_gbps`) | at least 7.5 Gb/s | 7.88 Gb/s (63.02 Gb/s over 8 lanes) | testbench test=peak |
| worst case, one failure hop per byte | one byte in two cycles | 0.511 bytes a cycle per lane | testbench test=worst |
| packet-ordered traffic (R1) | stated, no target | 3.99 Gb/s for the block | testbench test=packet |
| lane setup and hold, sign-off | no negative slack | setup +3.3 ps at SS, hold +7.9 ps at FF, no ECO stage | runs/lane-signoff-4.rst |
| lane slew, capacitance, fanout | at most 320 ps | no pin over at any corner, worst 265 ps at SS (51 pins over, 392 ps, before the slew margin) | runs/lane-signoff-4.rst |
| lane IR drop, static | at most 0.8% | 0.88% on VDD, 0.53% on VSS at 43.6 mW by `checks/lane_ir.tcl`, over the limit at one row fragment whose VDD strap the SRAMs' halo cut (1.12% on the earlier grid); sign-off's power step stops on the locked `macro_mw` of 0.0 (again with signoff 1.6d, run lane-pwr-2). The grid with that strap restored reads 0.24% at placement; its routed lane was not finished | runs/lane-signoff-4.rst, runs/power-1.rst |
| lane clock insertion | as short as the tree allows | 226.4 ps at SS, 135.9 ps at FF at the clock-tree stage (259.2 and 145.4 before) | runs/lane-route-3.rst |
| lane DRC, LVS, equivalence, RTL match, crossings, clocks | clean | pass | runs/lane-signoff-4.rst |
| lane die area | at most 14,100 um2 | 13,866 um2 (112.4 x 123.4 um) | runs/lane-route-3.rst |
| top setup, sign-off | no negative slack | +24.5 ps at SS (closed variant; +46.6 ps after the first closure run) | runs/top-signoff-4.rst |
| top hold, sign-off | no negative slack | +7.7 ps at FF in both modes (the first closure run left -13.5 ps in shift on 2 scan-in paths) | runs/top-signoff-4.rst |
| top clock slew and skew | 60 ps at TT; 50 ps port skew | pass: clock pins at most 47.4 ps, port skew 20.9 ps, skew 78.1 ps, latency 598.1 ps at SS | runs/top-signoff-4.rst |
| top slew, sign-off | at most 320 ps | no pin over (1 after the first closure run, 102 before the stage) | runs/top-signoff-4.rst |
| top power and IR drop | drop at most 2.2% in the top | 9.48 mW of the top's own cells (clock 3.02 mW), 1.65% (pass) | runs/top-signoff-4.rst |
| top rtl check | every register matched | 3,621 of 3,621 proved on the new synthesis (846 differed before) | runs/top-rtl-1.rst |
| top DRC, LVS | clean | lvs passes; drc reads 22,309 M4.W.3 markers, the lane's SRAM tap landings without the SRAMs' pins (the command's fault) | runs/top-signoff-4.rst, runs/top-signoff-3.rst |
| top die area | at most 169,000 um2 | 166,927 um2 (1,100.1 x 151.7 um) | runs/top-route-4.rst |
| placed cells, 8 lanes and the top | about 208,000 | 249,064: 8 x 28,859 and 18,192, routed (closed variant) | checks/cell_kinds.tcl, runs/top-signoff-4.rst |
| lane utilization | 52% at synthesis | 51.9% at synthesis, 61.5% routed | checks/utilization.tcl |
| SLVT share of cells | at most 32% | lane 9.4%, top 8.0%, routed | checks/vt_mix.tcl |
| line and branch coverage | 90% | top 99.7% and 99.7%, lane 100% and 100% | runs/top-signoff-4.rst, runs/mutants-1.rst |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20, lane 29 of 30 and 16 of 20 | runs/mutants-1.rst |
| ECO size | at most 3% of the top's cells added or moved | 475 of 17,806 (2.67%) on the closed top, routed with 462 router violations; setup -861.2 ps | runs/top-eco-2.rst |

The lane's figures come from the rebuilt lane (flow of commit d71142a, RTL
unchanged since 5d58ae4) and its whole sign-off run with the content of
commit fd6c332, with the bench before the open-segment and lane-reset
tests. The mutant figures come from runs/mutants-1.rst (commit 487b517).
The top's figures come from the closed variant: the trunk top of run
top-route-4 (RTL of commit 49d4fbd, flow of 2a4d75d and b671525) after the
closure stage of commit 895de78 and the lane's views written by the view
writer of commit 06cb520, run whole first with a 25% slew margin
(top-signoff-3), then after the stage's second run with the 35% margin of
895de78 (top-closure-2), run whole again (top-signoff-4); the top's rows come
from that last run. The change order's figures are from top-eco-2. This
README, the run records and `signoff/pending` stand at commit 079f589's
flow. A clean clone of 4c648c0, which has the current bench, passed CI (10
of 10 steps) in 59 minutes on three cores under load; CI was not run on the
later commits.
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
  the new clock plan (R17 to R19, open below).
- Reference model (`model/`) and generated test cases (`tests/cases/`).
- The whole RTL at full size (`rtl/`): eight lanes, 56 SRAMs, `LANES` = 8.
- The self-checking testbench (`tb/`), with the open-segment rule and a
  lane-level bench of the lane's own reset; coverage and mutants clear their
  bars at both levels.
- The lane: own SRAM straps, a slew margin in repair, a shorter SLVT clock
  tree and port paths repaired to 25 ps more hold, rebuilt to GDS from
  committed files (runs/lane-route-3.rst) and run whole (runs/lane-signoff-4.rst).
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
  of its own: sign-off's timing checks pass every item on its second result
  (setup +24.5 ps, hold +7.7 ps, no slew pin), and so does the project's
  flat timing with the lanes (runs/top-closure-1.rst); the whole runs are
  runs/top-signoff-3.rst (first result) and runs/top-signoff-4.rst.
- Hand-off views (`make handoff`, runs/handoff-1.rst) for the base top and
  the lane, and doc/integration.rst for chip integration.
- Project checks: cell count by kind, and a stand-in for the lane's drop
  (checks/README.rst).

Open, each with its figure in `signoff/pending`:

- Lane power and IR: the locked limits add 0.0 mW to the register files,
  and the sign-off command takes only `macro_mw` entries above zero, so its
  power and ir checks stop (a fault of the command, listed with `tool:`;
  tried again with signoff 1.6d). `checks/lane_ir.tcl` stands in: 0.88% on
  the routed lane, at rows whose VDD strap at x = 71.7 um the SRAMs' halo
  took away. Third attempt: the core's M5 straps three tracks west keep
  that strap (0.24% VDD, 0.26% VSS at placement, runs/lane-grid-3.rst). That
  lane, routed, misses setup by 33.6 ps on the evt_ready input and has 26
  slew pins at SS in sign-off's timing checks, where the earlier placement
  met both; its drop and whole run are not done.
- The top's database holds the lane abstract it was floorplanned with,
  which lacks two M6 VSS pin shapes of the rebuilt lane (`macros`); the fix
  is the top built again from its floorplan on the current views, which
  would also balance its tree against the lane's true insertion (216.1 ps at
  SS, where the old views gave 144.7 ps). Flat timing passes on the second
  closure result; flat clock skew (154.4 ps against 100 ps at SS) and the
  lane's own skew (73.9 ps against 50 ps) are over their targets.
- The top's drc reads the lane's SRAM tap landings without the SRAMs' pins
  (M4.W.3, listed with `tool:`).
- Levels: the top's `levels` check waits for a passing lane run.
- Review findings R17 to R19 on the clock plan. R17 (the ECO's flops on
  small leaves) is now seen: the leaf that took 24 new flops reads 98.3 ps
  of clock slew at TT.
- The change order (runs/top-eco-2.rst): applied to the first closure
  result within its 3% and frozen limits, but its rebuilt `events_empty`
  cone misses setup by 861 ps (two AND4 cells 446 um apart, unbuffered), 462
  router violations remain under the new south pins, and its whole sign-off
  run, project checks and hand-off views are not done. The missed setup
  came from the stage's parasitics: sign-off's SPEF, read after the
  estimates, dropped them, so the copied cones' new nets had no wire. The
  stage now reads the changed nets' estimates after that SPEF. Run again on
  the second closure result it sees the -1,340 ps, repairs to -843.4 ps and
  stops at its own limit check at 3.12% of cells: the cone of
  `events_empty` is copied whole where only its last gate changes, and
  reusing the base's gates is the next step. The congestion under the new pins is not yet addressed.
- `make signoff` has not been run as one command from a clean checkout, so
  release 1.0 has not been made.
- CI aims at 20 minutes and takes about an hour under load; the floor is the
  bench's compile (below).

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
`make top-final`, `make top-closure` (the closure stage on the routed top),
`make top-eco` (the change order), `make handoff` (hand-off views of both
revisions and the lane), `make checks`, `make cases`, and `make signoff`, which rebuilds every level
from a clean checkout to GDS and runs the sign-off command and the project's
own checks (hours; outside CI).

`signoff` is the sign-off command installed on this machine; the project
needs it, and only its SIGNOFF PASS counts as signed off. The project's own
scripts in `checks/` cover only what it does not measure.
