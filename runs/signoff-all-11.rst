make signoff in one command on the current tree (signoff-all-11)
=================================================================

The databases of record came from steps run by hand with the commands of
``flow/signoff.sh`` (signoff-all-7 to signoff-all-10).  This run is
``make signoff`` as one command at commit 7698684, from a clean worktree of
that commit outside the main checkout (``/var/cache/dunnage-pme/wt-s11``)
with an empty build folder (``build-s11``), on the same machine (15 CPUs,
47 GB, signoff 1.6d).  7698684 differs from the tree of signoff-all-10 only
in the order of ``flow/signoff.sh``: the change order is built as soon as
the closed top's parasitics are written, no longer after the lane's
sign-off.  Started 21:53:53 UTC on 2026-12-24.

Steps
-----

From ``build/signoff-all/steps.txt`` (UTC)::

    lane-cts        21:53:53  22:02:55  pass
    lane-views-cts  22:02:55  22:03:38  pass
    top-place       22:03:38  22:08:58  pass   four threads, CPUs 8-11
    top-cts         22:08:58  22:12:44  pass   seven threads, CPUs 8-14
    lane-build      22:03:38  22:56:49  pass   eight threads, CPUs 0-7
    lane-pre-rc     22:56:49  22:58:22  pass
    top-route       22:12:44  23:04:24  pass   seven threads, CPUs 8-14
    lane-eco        22:58:22  00:10:59  pass   three passes, the third on 0.000153 ps of hold
    top-finish      00:11:24  00:15:42  pass
    top-base-rc     00:15:42  00:16:40  pass
    top-closure     00:16:40  00:46:33  pass   repair round and grid straps; no DRT-1231 stop
    top-closed-rc   00:46:33  00:47:20  pass
    eco-synth       00:47:20  00:47:41  pass
    lane-signoff    00:10:59  01:25:21  pass   SIGNOFF PASS, 27 passed
    eco-build       00:47:41  01:44:02  pass   five threads, CPUs 8-12
    eco-frozen      01:44:02  01:44:08  pass   the [frozen] list unchanged
    top-signoff     01:25:50  03:09:21  pass   SIGNOFF OPEN, 27 passed, drc open (tool row)
    checks          03:09:21  03:23:02  pass   every project check on the base
    eco-signoff     01:44:08  03:27:34  pass   SIGNOFF OPEN, 28 passed, drc open (tool row)
    eco-checks      03:27:34  03:38:21  pass   scan, flat timing, reset, pins, port paths
    handoff         03:38:21  03:41:29  pass   lane and both revisions: written and checked
    signoff: ended 03:41:29 (5 h 47 min): every step passed

Until 23:00 a drc run of the closed top of record (niced, CPUs 12 to 14)
and, until 23:13, the model measurements of run lane-model-1 shared CPUs
12 to 14 with the top's route, which took 52 minutes (27 in signoff-all-5).

Databases against those of record
---------------------------------

The same files, byte for byte, as the databases of record in
``build-s7`` (md5 of each file):

- the lane: its clock-tree, placed and routed databases, its final netlist
  and DEF, and after its ECO stage ``eco/6_1_fill.odb``, ``6_final.def`` and
  ``6_final.v``; its clock-tree views and its final timing views and
  abstract;
- the top: every database up to ``3_place.odb``, ``4_cts.odb``, the routed
  trunk's ``6_final.def`` and ``6_final.v``, and the closed top's
  ``6_final.def``, ``6_final.v`` and ``grid_straps.txt``;
- the change order: ``eco/6_final.def``, ``6_final.v`` and its
  ``[frozen]`` exceptions (``signoff/pme_top_eco.toml`` unchanged).

The top's ``5_1_grt.odb``, ``5_route.odb`` and ``closed/6_1_fill.odb`` and
the lane's GDS differ as files; their logs differ only in run times, and
the DEF and netlist written from them are equal.  The lane's ECO stage
logged the same edits as in signoff-all-8 (six hold cells in pass 3, which
stopped on +0.000153 ps at ``u_segment_buffer.u_low.u_ram/wdata_in[3]``).

Sign-off
--------

*pme_lane* (``build/lane/signoff``): SIGNOFF PASS, 27 passed.  ``lock`` is
not applicable here (the command found no locked limits beside this
worktree, which stands outside the main checkout, and compared nothing); it
passes in the main checkout (signoff-all-8).  Every figure that it wrote
to ``runs/signoff.csv`` equals the row of record: the file is unchanged.
Setup +6.6 ps, hold +4.9 ps, 43.68 mW, die 13,846 um2.

*pme_top* (``build/top/signoff``): SIGNOFF OPEN, 27 passed; drc open on
its ``tool:`` row alone, with the same 24,215 M4.W.3 markers as in
signoff-all-10 (the row tried again with signoff 1.6d); ``lock`` not
applicable, as for the lane.  Levels passes on the lane's report of this
run.  Setup +40.3 ps at SS, hold +8.1 ps at FF, output hold +49.9 ps at
FF, clock slew 41.8 ps at TT, port skew 20.6 ps at SS; 358.8 mW, drop
1.853% on VDD (13 mV at lane 5) and 1.616% on VSS; coverage 99.7% of lines
and branches; mutants 27 of 30 and 18 of 20.  These are signoff-all-10's
figures, and no row of ``runs/signoff.csv`` changed.

*pme_top_eco* (``build/top/signoff-eco``): SIGNOFF OPEN, 28 passed; drc
open on the same ``tool:`` row alone (24,185 markers, as in
signoff-all-10); ``lock`` not applicable.  ``eco_changed_pct`` 2.33,
frozen (every item 0 changes, no unmatched exception) and equiv (3,591 of
3,591 registers) pass; setup +34.1 ps at SS (``evt_ready`` to
``u_merge_root_out.head_valid``), hold +7.4 ps at FF, ``evt_valid`` +125.4
ps at its 500 ps output delay, clock slew 59.6 ps at TT, port skew 32.0 ps
at SS; 358.6 mW, drop 1.853% on VDD and 1.616% on VSS.  signoff-all-10's
figures again.

Project checks
--------------

``make checks`` on the base passes every check, with signoff-all-10's
figures: flat timing in both modes (func setup +6.6 ps at SS, hold +5.2 ps
at FF; shift hold +5.2 ps at FF), clock skew at SS, TT and FF (SS: lane
44.9 ps, the top's own registers 602.2 / 636.0 / 670.7 ps, the lanes'
627.4 / 663.9 / 696.9 ps, flat spread 94.6 ps), port paths, scan through
every chain of both levels, four-state reset of the RTL and of both levels'
netlists, Vt mix (8.4%, 14.9%), utilization (62.4%, 5.1%), pin sides and
cells (29,273 and 18,384).

``make eco-checks`` on the change order passes: flat timing in both modes
(func setup +6.6 ps at SS, hold +5.2 ps at FF), four-state reset of the
patched RTL and the ECO netlist, south-centre pins, port paths and scan
through every chain.  ``make handoff`` wrote and checked the hand-off views
of the lane and both revisions.

The whole run took 5 h 47 min on 15 CPUs; the longest branch was the lane
to its ECO stage (2 h 17 min), the closure stage, the change order and its
sign-off run.
