Hand-off views of both revisions (handoff-2)
============================================

``make handoff HANDOFF_ECO_SIGNOFF=build/top/signoff-eco HANDOFF_CPUS=7
HANDOFF_THREADS=1``, flow of commit 12ae2b0, about 4 minutes.  The base is
the repaired closed top (runs/top-repair-1.rst), whose sign-off run
(``build/top/signoff``, runs/top-signoff-5.rst) holds that very database,
so its SPEF was handed over; the change order is the routed ECO of
runs/top-eco-4.rst with the SPEF of its own sign-off run
(``build/top/signoff-eco``).  The lane's views are those of lane-signoff-5's
lane (``build/lane/views``).  Nothing under ``build/handoff`` is committed.

::

    write_views: build/handoff/base ready
    write_views: build/handoff/eco ready

Every view of the three folders is non-empty: for each revision the top's
odb, GDS, LEF, three Liberty models (542 arcs each), netlist, SPEF, pin
list and the two SDCs; for the lane its LEF, three models, pin order,
netlist, SPEF, GDS and two SDCs.  ``handoff-check-base`` and
``handoff-check-eco`` pass: every segment, event and APB pin has an arc at
each corner, but the three APB inputs that the block ignores.

Model figures
-------------

``flow/top/model_arcs.py`` on the six models: the first value of each
arc's table (smallest slew and load), the larger of rise and fall, worst
pin of each group, in ps.  The models are written from the project's SDC,
which drives ``clk`` and ``pclk`` with a BUFx4_ASAP7_75t_R, so the clock
arcs include that driver (at most 9.1 ps at SS on the earlier build,
runs/handoff-1.rst).

.. list-table::
   :header-rows: 1

   * - arc
     - base SS
     - base FF
     - ECO SS
     - ECO FF
   * - ``clk`` to ``evt_valid`` (the latest event output)
     - 935.6
     - 542.5
     - 1,047.4
     - 656.0
   * - ``clk`` to ``seg_ready``
     - 839.3
     - 480.6
     - 839.5
     - 480.7
   * - ``seg_*`` setup, largest (``seg_last``)
     - -430.6
     - -283.9
     - -430.6
     - -283.9
   * - ``seg_*`` hold, largest (``seg_valid``)
     - 499.7
     - 318.4
     - 499.7
     - 318.4
   * - ``evt_ready`` setup / hold
     - -290.4 / 505.3
     - -212.5 / 334.2
     - -256.3 / 473.6
     - -176.2 / 300.6
   * - ``pclk`` to ``apb_pready``
     - 348.0
     - 192.4
     - 348.0
     - 192.4
   * - ``clk`` clock-tree path, min / max
     - 385.0 / 732.4
     - 235.5 / 438.4
     - 385.0 / 699.4
     - 235.5 / 425.0

The ECO's event outputs leave 112 ps later at SS than the base's: the
new stage's flops sit on south-centre leaves that arrive later than the
east stage's, and each output now passes a port buffer.  Measured from the
mean clock arrival (660.4 ps at SS in sign-off), ``evt_valid`` leaves 387
ps after it, inside the ECO's 500 ps output budget.  The segment and APB
arcs are the same in both revisions, as the change order leaves them.
