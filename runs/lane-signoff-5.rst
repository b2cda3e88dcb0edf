Lane, whole sign-off run on the lane rebuilt from a clean work area (lane-signoff-5)
===================================================================================

``signoff run signoff/pme_lane.toml --record -j 7 --out build/lane/signoff``
on the base database of run lane-route-4, at commit b1d38b6 (the lane bench
with the open-segment and lane-reset tests), signoff 1.6d, CPUs 0 to 7.  The
run took 67 minutes.  Verdict::

    PASS  lock, design, placement, grid, size, structure, lvs, equiv, crossings,
          bench, routing, electrical, parasitics, corners, slack, coverage,
          exceptions, constrained, clocks, sdc, macros, rtl, drc, gatesim,
          mutants, goals
    OPEN  power        0 of 1 items passed, 4001 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 4001 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.003301 hold_slack_ns=0.007872 timed_endpoints=24316 ...
    SIGNOFF OPEN pme_lane (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that can run passes (26, where lane-signoff-4 read 25 and
failed electrical and record on stale pending rows, since removed).  The
rows that ``--record`` wrote into runs/signoff.csv are the same as
lane-signoff-4's, so the file is unchanged: setup +3.3 ps at SS, hold
+7.9 ps at FF, 24,316 timed endpoints, 26,927 cells at synthesis.  Mutants:
29 of 30 and 16 of 20 in control, as in runs/mutants-1.rst; coverage 100% of
lines and branches.

The power and ir checks were tried again, as their pending rows are the
command's fault: signoff 1.6d still stops on the register files'
``macro_mw`` of 0.0.  The project's stand-in, ``make check-lane-ir`` on this
run's instance table, reads as before::

    IR VSS worst drop 3.73 mV, 0.53%
    IR FAIL: worst drop 0.88% over 0.80%

Tried once more (lane-pwr-3): ``signoff run signoff/pme_lane.toml --only
power,ir -j 2 --out build/lane/signoff-pwr3`` on the same database, signoff
1.6d, after the command's notes were revised; it stops as before::

    OPEN  power        0 of 1 items passed, 1666 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 1666 s
    SIGNOFF PARTIAL pme_lane (not signed off): 0 passed; open: power, ir; ...

Tried again (lane-pwr-4) with the same command and ``--out
build/lane/signoff-pwr4``, signoff 1.6d, after the command's notes on
closing were revised; no note touches ``macro_mw``, and it stops in the same
place::

    OPEN  power        0 of 1 items passed, 1304 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 1304 s

Tried again (lane-pwr-5) on 2026-12-22 with the same command, ``-j 2`` on
two CPUs and ``--out build/lane/signoff-pwr5``, signoff 1.6d, after the
command's notes on closing were revised once more (per-corner timing views,
already written one corner a session here); it stops in the same place::

    OPEN  power        0 of 1 items passed, 1351 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 1351 s
    SIGNOFF PARTIAL pme_lane (not signed off): 0 passed; open: power, ir; ...
