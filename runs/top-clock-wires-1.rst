Top clock trunk: routed layers and extracted RC (top-clock-wires-1)
===================================================================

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
resistance per um explains the tilt.

What differs is the head nets.  Each head feeds the leaves of one region
below one lane.  The tree stage sizes each head so that its region's mean
arrival comes near its band's mean, on placement estimates, and then adds
delay stages for each band as a whole.  Routed, the south band's heads run
from 51 um (region 0, west end) to 160 um (region 7, east end, 2,980 ohm
against 977), and the longest carry detours off M6 (region 7: 29 um on M7
and 9 um on M4).  The east end's leaves arrive later, as sign-off reads
(runs/top-route-5.rst: south band west half 659.9 ps, east half 699.4 ps at
SS).  Whether the placement estimates saw these head lengths was not
measured in this run.  The next attempt on the skew is a balance by region
on the routed extraction (delay at the early heads' taps, or head buffers
placed to even out their wire) in place of sizing on estimates.  Nothing
was changed in this run.
