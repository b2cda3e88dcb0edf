Timing models against sta on the blocks themselves (lane-model-1)
==================================================================

Flat timing had read hold at the lanes' ``scan_in[0]`` 17.8 ps worse than
the top's sign-off through the lane's model (run signoff-all-7; the closure
repair has since put delay cells there).  This run measures the model
against sta on the lane that it was written from, with
``checks/model_gap.sh`` (``make check-model-gap``; commit of this record),
on the lane of record: sign-off's netlist and SPEF of run signoff-all-8
(``build/lane/signoff``), the flow of 17f4c42, sta with one thread on CPUs
13 and 14, 112 s for both corners.

How it measures
---------------

In one sta session a corner the script writes the model with
``write_timing_model`` as ``flow/lane/write_views.tcl`` does: the same
functional SDC read with ``LANE_TIMING_VIEW`` (no driver on ``clk``), the
propagated tree, source latency 0.  It sets the clock uncertainty to 0,
since the top adds its own at the model's pins.  The models that it wrote
have the same value tables as the lane's views of record
(``build/lane/views/pme_lane_slow.lib`` and ``pme_lane_fast.lib``; ``diff``
of every ``values`` line, no difference), so the measurement is of the
views that the top's sign-off reads.  It then times the same lane with the
SDC as sign-off reads it: an input delay of 0 on every data input (outputs
unconstrained), and an output delay of 0 with 4 fF on every output (inputs
unconstrained).  A gap is the margin by which the model reads better than
sta.

Result
------

::

    MODEL GAP slow hold: 176 pins, model better by 15.7 to 28.7 ps (median 20.2); worst bus_data[46]
    MODEL GAP slow setup: 176 pins, model better by 17.1 to 29.0 ps (median 20.5); worst bus_data[46]
    MODEL GAP slow output earliest: 80 pins, model better by 2.2 to 40.9 ps (median 36.4); worst credit
    MODEL GAP slow output latest: 80 pins, model better by 3.9 to 56.6 ps (median 4.7); worst scan_out[0]
    MODEL GAP fast hold: 176 pins, model better by 9.5 to 16.7 ps (median 11.6); worst bus_data[46]
    MODEL GAP fast setup: 176 pins, model better by 9.9 to 17.8 ps (median 11.5); worst evt_ready
    MODEL GAP fast output earliest: 80 pins, model better by 2.6 to 21.8 ps (median 20.3); worst ready
    MODEL GAP fast output latest: 80 pins, model better by 4.0 to 28.9 ps (median 4.5); worst scan_out[0]

At ``scan_in[0]`` at FF the model's hold constraint is 62.45 ps (data
falling); sta requires 72.97 ps of the same pin with the SDC's derates,
and 62.45 ps with the derates set to 1.0.

Causes
------

The same session with every derate of the SDC set to 1.0 (the cells' and
nets' 0.95 and 1.05, and the SRAMs' 0.90 and 1.10) was run once as a probe,
by a copy of the script that was not kept:

- Inputs: every hold and setup gap is 0.0 ps at both corners.  The model
  is written without the SDC's derates, so its constraints are nominal,
  and the top's own derates do not reach the lane's clock tree and input
  paths behind the model's pins.
- Outputs: the model has one clock-to-output arc for the earliest and the
  latest arrival.  Without derates it stands up to 11.8 ps (FF) and 23.1 ps
  (SS) later than sta's earliest arrival, and at most pins 5.0 ps (FF) and
  11.1 ps (SS) later than sta's latest: pessimistic for setup at the top,
  optimistic for hold.  The top's own derates of 0.95 and 1.05 apply to
  that arc at the top.
- ``scan_out[0]`` and ``scan_out[1]``: the model's latest arc is 17.1 and
  8.0 ps (FF), 37.5 and 17.3 ps (SS) short even without derates.  Their
  ports sit at the end of long lane wires (``scan_out_buffer_0`` to the
  pin: 36.1 ps at FF with the derates).  The cause inside the model writer
  was not found.
- The rest of the 17.8 ps at ``scan_in[0]``: the views take an ideal clock
  edge at the lane's ``clk``; with a 30 ps transition there the same hold
  path in the lane alone reads 4.6 ps worse (probe in the same session).
  In the shift SDC the path reads the same as in the functional one.

The top's hand-off models
-------------------------

The same comparison for the top's hand-off models of signoff-all-10
(``build/handoff/base``, written by ``make handoff``), with
``--top-out build/top/signoff`` (``make check-model-gap-top``): the model
as given, against the top timed flat with every lane as its netlist and
SPEF (``checks/flat_load.tcl``), the functional SDC with scan off, clock
uncertainty 0, on the segment, event and APB ports (APB on ``pclk``), 2 fF
on the outputs as the SDC gives, sta with three threads on CPUs 12 to 14::

    MODEL GAP slow hold: 210 pins, model better by 7.9 to 39.0 ps (median 36.2); worst seg_data[123]
    MODEL GAP slow setup: 210 pins, model better by 7.7 to 46.1 ps (median 39.1); worst evt_ready
    MODEL GAP slow output earliest: 80 pins, model better by 7.4 to 137.5 ps (median 41.6); worst evt_valid
    MODEL GAP slow output latest: 80 pins, model better by 8.8 to 63.6 ps (median 35.0); worst evt_offset[19]
    MODEL GAP fast hold: 210 pins, model better by 4.6 to 23.1 ps (median 20.5); worst evt_ready
    MODEL GAP fast setup: 210 pins, model better by 4.6 to 26.6 ps (median 22.6); worst evt_ready
    MODEL GAP fast output earliest: 80 pins, model better by 3.7 to 71.2 ps (median 23.7); worst evt_valid
    MODEL GAP fast output latest: 80 pins, model better by 5.1 to 33.9 ps (median 20.9); worst evt_offset[19]

The change order's hand-off model (``build/handoff/eco``, its sign-off run
``build/top/signoff-eco`` and SDC ``eco/pme_top_eco``; this run's first
start wrote into the base's work folder, so each now has its own)::

    MODEL GAP slow hold: 210 pins, model better by 7.9 to 43.9 ps (median 36.2); worst evt_ready
    MODEL GAP slow setup: 210 pins, model better by 7.7 to 48.8 ps (median 39.1); worst evt_ready
    MODEL GAP slow output earliest: 80 pins, model better by 7.4 to 163.4 ps (median 61.7); worst evt_valid
    MODEL GAP slow output latest: 80 pins, model better by 8.8 to 41.5 ps (median 31.9); worst evt_valid
    MODEL GAP fast hold: 210 pins, model better by 4.6 to 25.9 ps (median 20.5); worst evt_ready
    MODEL GAP fast setup: 210 pins, model better by 4.6 to 28.0 ps (median 22.6); worst evt_ready
    MODEL GAP fast output earliest: 80 pins, model better by 3.7 to 107.4 ps (median 35.0); worst evt_valid
    MODEL GAP fast output latest: 80 pins, model better by 5.1 to 25.9 ps (median 19.6); worst evt_valid

The top's clock insertion is about 600 ps at SS, so the derates left out
weigh more than at the lane.  ``evt_valid`` has paths from 687.9 to 864.5 ps
at SS (407.8 to 502.2 ps at FF), and the model's one arc (825.4 ps at SS)
stands near the latest without derates, 137.5 ps after the earliest.  The
top models were not probed without derates.  The integration notes give
the earliest and latest arrivals of the outputs from this run.

Consequences
------------

The top's sign-off reads every path across a lane boundary through the
model, so it reads hold and setup at the lanes' inputs 9.5 to 29.0 ps
better than the lanes' own timing does, and the lanes' outputs by up to the
output gaps less the top's derate on the arc.  Flat timing
(``make check-flat-timing``) times the lanes as netlists with their SPEF
and the SDC's derates on every cell, and it passes in run signoff-all-10
(hold +5.2 ps at FF; across a lane boundary +13.7 ps at FF in func and
+6.4 ps in shift).  The top's sign-off alone therefore does not bound the
boundary paths; flat timing does.  The top's hand-off models carry the same kind of
gap, larger with the top's longer clock insertion (above); a user of those
models must allow for it, as the integration notes now say.  No model, SDC
or layout was changed by this run.
