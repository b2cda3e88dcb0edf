Top clock trunk: routed layers, extracted RC and arrivals by region (top-clock-wires-1)
=======================================================================================

``make top-clock-wires TOP_VARIANT=closed`` (``flow/top/clock_wires.py``)
on the repaired closed top of runs/top-repair-1.rst and the SS SPEF of its
whole sign-off run (``build/top/signoff``, runs/top-signoff-5.rst), to find
where the east-west tilt of the routed trunk comes from (pending row
``clock-skew``).  It reads each trunk net's routed length by layer from the
final DEF and its total R and C from the SPEF.

The trunk is routed where it was planned.  Every net of the two H-trees
(``clock_north*``, ``clock_south*`` and their repeaters) runs 58 to 123 um
on M6, with at most 16 um on M7 and a few um of M2 to M5 at its pins::

    net                                  length    R ohm     C fF  ohm/um  um by layer
    clock_north_0_0_repeater_1_net         62.2    897.6    12.73   14.43  M6 62
    clock_north_0_repeater_2_net           62.1    897.4     8.77   14.45  M6 61
    clock_south_tap_0_net                   0.3     79.2     0.03  258.79
    clock_south_head_0_net                 50.8    976.7     6.05   19.24  M5 1 M6 45 M7 4
    clock_south_head_4_net                110.7   1893.6    22.09   17.10  M5 1 M6 97 M7 12
    clock_south_head_7_net                160.5   2979.7    21.59   18.57  M4 9 M5 1 M6 122 M7 29

The extraction agrees with the platform's layer RC that the tree stage's
estimates use.  A two-pin repeater net of 62 um on M6 reads 897 ohm, which
is 62 um at 11.86 ohm/um (736 ohm) and about 80 ohm of via stack at each
pin, as a tap net of 0.3 um (79 ohm) shows alone.  Neither the layer nor the
resistance per um explains the tilt.  The head nets differ in length: in
the south band from 51 um (region 0) to 160 um (region 7, 2,980 ohm against
977, with 29 um on M7 and 9 um on M4).

Arrivals by region
------------------

``flow/top/clock_groups.tcl`` now also groups the registers by the trunk
head above them (one head for each region below a lane).  ``make
top-clock-groups TOP_VARIANT=closed
TOP_GROUPS_SPEF_DIR=build/top/signoff/parasitics`` (four threads) on the
same database reads, mean register arrival at SS in ps:

.. list-table::
   :header-rows: 1

   * - region
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - north heads, global-route estimates
     - 654.5
     - 667.4
     - 675.2
     - 674.5
     - 664.5
     - 678.4
     - 675.1
     - -
   * - north heads, sign-off SPEF
     - 632.9
     - 644.8
     - 648.9
     - 648.0
     - 620.1
     - 625.1
     - 607.6
     - -
   * - lane clock pins, estimates
     - 441.3
     - 442.5
     - 442.4
     - 442.9
     - 440.8
     - 440.1
     - 439.8
     - 439.2
   * - lane clock pins, sign-off SPEF
     - 421.1
     - 422.2
     - 418.8
     - 421.9
     - 400.6
     - 405.5
     - 388.8
     - 388.9
   * - south heads, estimates
     - 675.3
     - 683.0
     - 678.6
     - 680.5
     - 681.9
     - 677.4
     - 712.6
     - 685.0
   * - south heads, sign-off SPEF
     - 647.3
     - 659.5
     - 653.0
     - 656.9
     - 699.8
     - 697.3
     - 716.4
     - 683.0

The extracted arrivals step between the two halves of the strip, where the
estimates are flat within about 15 ps.  Below the north H-tree (the lanes'
pins and the north heads) the east half arrives 20 to 40 ps early; below
the south H-tree the east half's regions 4 to 6 arrive 40 to 60 ps late.
The longest head net (south region 7, 160 um) is not the latest, so the
head wires do not explain the step; it sits at the split of each H-tree
into its west and east halves, whose wires are alike (runs above).  South
region 6 is late on the estimates too (712.6 ps), which sizing on estimates
left.  Every buffer and repeater of both H-trees is a BUFx12 on either
half (the final DEF), so their sizes do not make the step either.  What
makes the east halves differ once extracted (the routed wires' coupling, or
the RC of their pin access) was not settled in this run.  The next
attempt on the skew is a balance by region on the routed extraction: delay
at the early regions' heads and lane taps, sized from these figures, in
place of sizing on estimates.  Nothing was changed in this run.
