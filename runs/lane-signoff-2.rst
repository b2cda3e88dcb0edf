Lane sign-off, second pass
==========================

``signoff run signoff/pme_lane.toml -D stage=base -j 7 --out
build/lane/signoff`` on CPUs 8 to 14, on the routed base database of run
lane-route-2 (the ECO's database did not route its swapped nets, see that
record), with the bench of twelve runs (eleven for the lane, ``review``
among them) and the power window set to the workload's scanning window.

Checks that passed::

    PASS  lock, design, placement, grid, size, structure
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  routing, parasitics, corners, exceptions, constrained, clocks, sdc
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        14 of 14 items passed
    PASS  macros       15 of 15 items passed
    PASS  drc, gatesim

Checks that failed, each with a row in signoff/pending::

    fail setup/func/SS: -0.004586 ns (at least 0), u_fetch.end_node[2]$_DFFE_PP_/QN to u_match_fifo.entries[250]$_DFFE_PP_/D; 17 of 12078 endpoints miss, by 0.0466 ns in all
    fail slew/func/SS: 63 pins over; worst place4379/A 0.3995 ns (at most 0.32), place4378/A 0.3993 ns (at most 0.32)

The first pass's hold rows are gone: hold at FF is +4.7 ps in both modes.
The bench, whose twelve runs took about 42 s together on one loaded CPU
against the 40 s the bench rules ask for, passed.

Checks that failed under a pending row::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    fail period/clk: the workload test=workload runs clk at 10 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload
    error run: the workload's power is not known
    error run: runs/signoff.csv has no row for pme_lane: run once with --record, and commit it

    SIGNOFF FAIL pme_lane (not signed off): 22 passed; failed: slack, electrical; open: mutants, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Coverage of the lane's RTL by the bench is 98.9% of lines and 99.0% of
branches, and sign-off timed the bench's runs at 34.3 s of simulation.  The
control draw of the mutants caught 14 of 20, at its bar of 70%.

The mutant survivors are the class-table groups 52 and 63 (the lane's list
leaves out ``alphabet``, the only run that writes distinct classes into
them), two flops of the new flag copy (the bench ends no non-final segment
on node 210, and writes no 0 flag into group 31 that a lookup then reads),
the flow memory's read enable stuck at 1 (its data is used only after a real
read), the scheduler's ``open_beat[1]`` and the reset of ``counter_read_q``.
They want better tests, which this pass did not add.

The power check still takes the workload's clock from its loading phase,
where the bench runs ``clk`` at 10 ns, although the power window is now the
scanning window (425,409 to 435,673 ns).  The workload needs a run that
never slows ``clk``, and the drop check waits on it.

The run took 80 minutes on seven jobs.
