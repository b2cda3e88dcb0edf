Hand-off views of the base top (handoff-1)
==========================================

``make handoff-lane handoff-base HANDOFF_DIR=build/handoff-try`` on CPUs 12
and 13, openroad with two threads, 2 min 30 s.  The base is the routed top of
the closure stage (variant ``closed``, top-closure-1).  Sign-off's
``layout/final.odb`` in ``build/top/signoff`` is byte for byte that database,
so its SS SPEF was read and handed over.  The lane's views are those of the
routed lane of lane-route-3, as the top was built with them.

::

    write_views: build/handoff-try/base ready

Every view of both folders is non-empty: the top's odb, GDS, LEF, three
Liberty models, netlist, SPEF, pin list and the two written SDCs, and the
lane's LEF, three models, pin order, netlist, SPEF, GDS and two SDCs.  The
models hold 546 arcs each, and each session's log has no warning but the
libraries' own STA-1212 lines.

Arc check
---------

The first form of ``handoff-check-base`` asked for an arc on every
``seg_*``, ``evt_*`` and ``apb_*`` pin and stopped::

    build/handoff-try/base/pme_top_slow.lib: no arc on apb_paddr[0]
    build/handoff-try/base/pme_top_slow.lib: no arc on apb_paddr[1]
    build/handoff-try/base/pme_top_slow.lib: no arc on apb_penable

The APB block ignores ``apb_penable`` and address bits 1:0
(``rtl/pme_top_apb.v``), so these inputs load nothing (capacitance 0 in the
model).
They are now listed as untimed in ``flow/handoff.mk``, and the check passes
290 pins at each corner.  On a copy of the typical model with the
``clk`` to output arcs' ``related_pin`` lines removed, it fails on the 45
event outputs and ``seg_ready`` (``no arc on evt_valid``).

Model figures
-------------

At the smallest load of the tables (1.44 fF) and the smallest slews, worst
pin of each group, in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``clk`` to ``evt_valid``
     - 837.9
     - 618.0
     - 492.7
   * - ``clk`` to ``evt_*``, latest (``evt_offset[20]``)
     - 854.3
     - 624.0
     - 494.2
   * - ``clk`` to ``seg_ready``
     - 793.2
     - 579.9
     - 458.9
   * - ``seg_*`` setup, largest (``seg_data[40]``)
     - -383.4
     - -305.1
     - -255.3
   * - ``seg_*`` hold, largest (``seg_flow[9]``)
     - 468.8
     - 363.8
     - 302.5
   * - ``evt_ready`` setup / hold
     - -264.2 / 450.8
     - -222.9 / 358.8
     - -196.6 / 303.2
   * - ``pclk`` to ``apb_pready``
     - 386.4
     - 272.5
     - 207.6
   * - ``clk`` clock-tree path, min / max
     - 431.5 / 515.2
     - 322.1 / 379.7
     - 259.7 / 303.3

The clock-tree arcs are narrower than the registers' spread.  On the same
database at SS without derates, ``report_clock_latency`` reads 444.8 ps at
``g_lane[4].u_lane/clk`` to 643.3 ps at a merge-leaf register.  The port
arcs carry each port register's own latency, so they are what integration
times against.

Clock driver
------------

The top's SDC puts a ``BUFx4_ASAP7_75t_R`` driver on every input, ``clk``
and ``pclk`` too, and write_timing_model counts it into every clock arc.
The SDC was left as it is, since the base is frozen for the change order.
To measure the effect, the SS and FF models were written once more from a
copy of the SDC without that driver on the clocks (not kept).  Every arc
from ``clk`` or ``pclk`` moved by the driver's delay, at most 9.1 ps at SS
and 4.0 ps at FF: clock-to-output and hold values are larger by that, setup
values smaller.

.. list-table::
   :header-rows: 1

   * - arc, FF
     - with the driver
     - without
   * - ``clk`` to ``evt_valid``, rise
     - 491.8
     - 487.8
   * - ``seg_valid`` setup, rise
     - -262.1
     - -258.5
   * - ``seg_valid`` hold, rise
     - 281.0
     - 277.1

Failures seen
-------------

``make handoff-eco`` before the ECO had a routed database::

    write_views: build/top/results/asap7/pme_top/eco/6_final.odb missing
    make: *** [flow/handoff.mk:37: handoff-eco] Error 1

``flow/top/write_views.sh`` on the trunk top with ``build/top/signoff``,
whose layout is the closed top::

    write_views: build/top/signoff/layout/final.odb is not build/top/results/asap7/pme_top/trunk/6_final.odb

Not run
-------

The ECO's views, because the ECO has no routed database yet.  Its detailed
route, running beside this run, stopped in its second pass with 462
violations left::

    [ERROR DRT-1231] Pin u_merge_root_out.spare\[27\]$_DFFE_PP_/SE does not have access point

No integration tool read the views back, apart from the arc check.
