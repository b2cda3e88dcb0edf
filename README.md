# Dunnage-PME

Dunnage-PME is an eight-lane Aho-Corasick string-match engine for an IPS/DPI
processor, built in ASAP7 at 1.0 GHz. The top takes 64-byte payload segments
on a 128-bit valid/ready stream, steers each one to the lane that owns its
flow, and merges the lanes' match events (flow, byte offset, node) onto one
valid/ready output. Each lane scans four segments at once through a
four-context node fetch pipeline over 1,024 nodes in four 256x128 SRAM banks.
The host loads the automaton and reads counters over APB on its own clock.

The design has two levels: the lane `pme_lane` (seven SRAMs), hardened once
and placed eight times, and the top `pme_top`. It is not signed off. The
lane has been rebuilt and run whole through sign-off (run lane-signoff-4: 25 checks pass, slack, slew, drc, lvs and mutants among them; power and ir cannot run, a fault of the command against the locked limits). The top
has new RTL and a new clock tree, and was routed on the rebuilt lane's views
(run top-route-4); sign-off's timing checks on it pass setup and clock slew
and miss hold by 26.8 ps, and its other checks (drc, lvs, power, function)
were not run on it. The change order (ECO) exists as an RTL patch, a sign-off
configuration and a scripted stage, run to global route on the earlier top.

![routed lane](runs/lane_routed.png)

The routed lane, 112.4 x 123.4 um (run lane-route-3): the four node banks
along the south edge with the fetch pipeline's channel between B1 and B2,
the segment buffer halves over B1 and B2 and the flow memory at the
north-west corner. Every SRAM carries its own M5 straps (red), which tap its
M4 supply rails every 1.5 um. The channel holds most of the logic.

![routed top](runs/top_routed.png)

The routed top of the earlier lane and tree variant, 1,100 x 151.7 um (run
top-route-3): eight lanes in one row under the 16 um north band (ingress,
broadcast bus, register crossing) and over the 10 um south band (merge tree,
read-back), APB at the west end and the event output at the east end. The
final report's congestion map and worst path are `runs/top_congestion.png`
and `runs/top_worst_path.png`. The change order's south centre is
`runs/top_eco_south.png` (run top-eco-1).

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per lane (`lane_gbps`) | at least 4.0 Gb/s | 5.87 Gb/s (46.96 Gb/s over 8 lanes) | testbench test=workload |
| peak throughput per lane (`lane_peak_gbps`) | at least 7.5 Gb/s | 7.88 Gb/s (63.02 Gb/s over 8 lanes) | testbench test=peak |
| worst case, one failure hop per byte | one byte in two cycles | 0.511 bytes a cycle per lane | testbench test=worst |
| packet-ordered traffic (R1) | stated, no target | 3.99 Gb/s for the block | testbench test=packet |
| lane setup and hold, sign-off | no negative slack | setup +3.3 ps at SS, hold +7.9 ps at FF, no ECO stage | runs/lane-signoff-4.rst |
| lane slew, capacitance, fanout | at most 320 ps | no pin over at any corner, worst 265 ps at SS (51 pins over, 392 ps, before the slew margin) | runs/lane-signoff-4.rst |
| lane IR drop, static | at most 0.8% | 0.88% on VDD, 0.53% on VSS at 43.6 mW by `checks/lane_ir.tcl`, over the limit at one row fragment (1.12% on the earlier grid); sign-off's power step stops on the locked `macro_mw` of 0.0 | runs/lane-signoff-4.rst, runs/power-1.rst |
| lane clock insertion | as short as the tree allows | 226.4 ps at SS, 135.9 ps at FF at the clock-tree stage (259.2 and 145.4 before) | runs/lane-route-3.rst |
| lane DRC, LVS, equivalence, RTL match, crossings, clocks | clean | pass | runs/lane-signoff-4.rst |
| lane die area | at most 14,100 um2 | 13,866 um2 (112.4 x 123.4 um) | runs/lane-route-3.rst |
| top setup, sign-off | no negative slack | +42.8 ps (trunk, rebuilt lane; -17.5 ps on the tree variant) | runs/top-route-4.rst |
| top hold, sign-off | no negative slack | -26.8 ps at FF on 128 endpoints, 125 of them lane outputs (trunk); -24.3 ps on 57 (tree) | runs/top-route-4.rst |
| top clock slew and skew | 60 ps at TT; 50 ps port skew | sign-off's clocks check passes, no clock pin over (trunk; 83 over on the tree variant) | runs/top-route-4.rst |
| top slew, sign-off | at most 320 ps | 50 pins over at SS, worst 401 ps (trunk; 72 on the tree variant) | runs/top-route-4.rst |
| top power and IR drop | drop at most 2.2% in the top | 14.18 mW of the top's own cells (clock 7.65 mW), 2.18% (tree); clock 3.0 mW at TT at global route (trunk) | runs/power-1.rst, runs/top-clock-1.rst |
| top rtl check | every register matched | 3,621 of 3,621 proved on the new synthesis (846 differed before) | runs/top-rtl-1.rst |
| top DRC | clean | pass (tree) | runs/top-signoff-2.rst |
| top die area | at most 169,000 um2 | 166,927 um2 (1,100.1 x 151.7 um) | runs/top-route-4.rst |
| placed cells, 8 lanes and the top | about 208,000 | 248,488: 8 x 28,859 and 17,616, routed | checks/cell_kinds.tcl |
| lane utilization | 52% at synthesis | 51.9% at synthesis, 61.5% routed | checks/utilization.tcl |
| SLVT share of cells | at most 32% | lane 9.4%, top 8.1%, routed | checks/vt_mix.tcl |
| line and branch coverage | 90% | top 99.4% and 99.4%, lane 100% and 100% | runs/mutants-1.rst |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 18 of 20, lane 29 of 30 and 16 of 20 | runs/mutants-1.rst |
| ECO size | at most 3% of the top's cells added or moved | 502 of 22,739 (2.21%) on the tree top, to global route | runs/top-eco-1.rst |

The lane's figures come from the rebuilt lane (flow of commit d71142a, RTL
unchanged since 5d58ae4) and its whole sign-off run at commit f7406c0's
content, with the bench before the open-segment and lane-reset tests. The
mutant and coverage figures come from runs/mutants-1.rst with those tests
(commit 487b517). The top's routed figures are from the trunk variant on the RTL of
commit 49d4fbd and the flow of commit 2a4d75d with the stage naming fix of
b671525 (run top-route-4); where a row names the tree variant, its figure
is from top-signoff-2 (flow dce3452, RTL 5d58ae4), and the drc and power rows
are still that variant's. This README, the run records and `signoff/pending`
stand at commit 8111116. A clean
clone of 4c648c0, which has the current bench, passed CI (10 of 10 steps) in
59 minutes on three cores under load. The throughput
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
- Project checks: cell count by kind, and a stand-in for the lane's drop
  (checks/README.rst).

Open, each with its figure in `signoff/pending`:

- Lane power and IR: the locked limits add 0.0 mW to the register files,
  and the sign-off command takes only `macro_mw` entries above zero, so its
  power and ir checks stop (a fault of the command, listed with `tool:`).
  `checks/lane_ir.tcl` solves the lane's rails from the power step's own
  instance table instead: 0.88% on VDD, over the 0.8% only at 15 nodes of one row fragment beside the segment buffer, whose rails reach an M5 strap only along M2 (the SRAMs themselves read 0.22% at worst). Two attempts so far: the shared straps (1.43%) and the SRAMs' own straps (0.88%); the third is a strap or M6 pin over that fragment.
- Top hold: -26.8 ps at FF on 128 endpoints, 125 of them lane outputs of
  lanes 4 to 7 into the merge leaves and read-back stages, which review
  finding R18 expected. Flat timing reads those paths at +9.4 ps at FF, so
  the lane's timing view is about 36 ps pessimistic there; flat, hold misses
  by 20.8 ps at FF inside one level, and clock skew is over its targets
  (lane 73.9 ps at SS, flat 155.4 ps) (runs/top-route-4.rst). Top slew: 50 pins. The top's
  drc, lvs, power, ir and function checks have not been run on the routed
  trunk database, nor flat timing and skew with the lanes.
- Review findings R17 to R19 on the clock plan: the ECO's flops on the
  small leaves beside the reserve, lanes balanced at their latest clock pin
  rather than their mean, and the OCV that port paths pay. None is fixed.
- The change order: the patch, SDC, configuration and stage exist, and the
  stage ran to global route on the tree top (2.21% of cells, hold -65.3 ps
  on an estimate); its detailed route, sign-off and hand-off views are not
  done, and it has to move to the trunk top.
- Levels, record and the release follow passing runs. `make signoff` has not
  been run as one command.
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
`make checks`, `make cases`, and `make signoff`, which rebuilds every level
from a clean checkout to GDS and runs the sign-off command and the project's
own checks (hours; outside CI).

`signoff` is the sign-off command installed on this machine; the project
needs it, and only its SIGNOFF PASS counts as signed off. The project's own
scripts in `checks/` cover only what it does not measure.
