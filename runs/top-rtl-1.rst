Top RTL comparison on the synthesised netlist
=============================================

The rtl check of top-signoff-1 and top-signoff-2 found 846 of 3,671
registers whose next states differ from the RTL.  We fixed the two causes
ahead of synthesis and ran the check on the new synthesis before any
placement.  The check writes its netlist from a database, so it was given
ORFS's synthesis database (1_synth.odb, no placement and no scan) as the
final one, with the placed lane's views::

    signoff run signoff/pme_top.toml --only rtl,equiv -j 2 -D variant=synth \
        -D lane_views=<placed lane views> --out build/signoff/top-rtl-after

where build/top/results/asap7/pme_top/synth/6_final.odb is a copy of the
synthesis database.  The same command with ``--only rtl`` on the tree
variant's synthesis database and the RTL of commit 550b7da is the run
before.

Causes
------

Yosys recoded ``u_apb.state`` from two bits to three.  The RTL's unused
fourth code has no image in the recoded machine, so the state and the
request fields that it enables could not be matched::

    note: 1 registers of the final netlist have no partner: u_apb.state[2]

With eight lanes every flow ID is supported, and synthesis removed the
registers that this makes constant: bit 164 of each ingress entry,
``u_steer.segment_drop``, the dropped-segment strobe, ``status_staged[3]``,
the DROPPED_SEGMENTS counter and its decode.  The merge tree had more of
them, because the low three bits of an event's flow were the lane's own
index, constant in every first node and in part of the nodes above.  The
comparison starts the RTL's copies from free values, so the registers fed
by them (the ingress entries, the credit counters, the upper nodes' skid
buffers) did not match::

    note: 68 registers of the RTL have no partner: u_registers.dropped_segments[31], u_registers.is_dropped_segments, status_staged[3], steer_dropped_segment, u_steer.segment_drop and 63 more

Fixes
-----

- The top's synthesis runs with ``-nofsm``, so every state register keeps
  its RTL encoding.  The lane's settings are unchanged.
- With eight lanes the segment drop is not built: the ingress entry is 164
  bits, the status stage three, and DROPPED_SEGMENTS reads 0 without a
  counter.
- With eight lanes a lane sends slot, offset and node to the merge tree,
  and each node adds the input that it took as a new top bit.  After the
  root the three picks move back under the slot, so the two output stages
  hold the same 44-bit event as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (550b7da)
     - after (49d4fbd)
   * - rtl, registers
     - 846 of 3,665 differ
     - 3,621 of 3,621 proved
   * - rtl, RTL registers without a partner
     - 68
     - 0
   * - rtl, netlist registers without a partner
     - 1 (``u_apb.state[2]``)
     - 0
   * - equiv, synthesised against the database
     - not run
     - 3,621 of 3,621 proved
   * - flip-flops after synthesis
     - 3,446
     - 3,442
   * - standard cells after synthesis
     - 14,413
     - 13,874

The rtl check then failed only on its pending row, which nothing fails
under any more.  With the row removed it passes, 6 of 6 items.  The bench
passes with every figure equal to that of top-signoff-2 (46.959 Gb/s
sustained, 63.017 Gb/s peak, 7,743 events in test=alphabet), and the early
run on the new netlist passes.  With six lanes, which the bench does not
build, the new RTL was compared in a scratch simulation with the RTL of
550b7da, with pseudo-random lane models and drops of unsupported flows,
over 178,000 cycles with no difference.

Not checked
-----------

The routed top predates this RTL, so a whole sign-off run on it now fails
rtl until the top is built again.  Placement, timing and the scan chains
of the new netlist have not been run.  The merge nodes' skid registers
keep their names but are 41 to 43 bits wide with eight lanes.
