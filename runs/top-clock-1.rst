Top, first pass: a clock trunk along the strip
==============================================

The variant ``tree`` (top-route-3) balanced the top's registers against the
lanes with 678 BUFx12 delay stages, measured on placement estimates. Its
clock power doubled, the routed trunks moved the balance by up to 100 ps,
and leaves of 30 far-apart registers broke the 60 ps clock slew at TT
(top-signoff-2). This pass builds the variant ``trunk`` from the same
placement: a balanced trunk in each band with a tap over every lane, the
lanes on the north taps, register leaves three buffers below each tap, and
delay stages only for the difference between the lane's insertion and the
top's own leaf insertion. The specification's clock tree section gives the
shape and its figures.

The placed database of the variant ``tree`` was copied into the new
variant's results (what ``make top-seed`` does), and the rest ran on CPUs 8
to 14 with four threads::

    make top-clock TOP_VARIANT=trunk TOP_CPUS=8-14 TOP_CORES=4
    make top-clock-report TOP_VARIANT=trunk TOP_CPUS=8-14 TOP_CORES=4
    make top-clock-report TOP_VARIANT=tree TOP_CPUS=8-14 TOP_CORES=4

The report reads each database in one session per corner with the committed
functional SDC, as sign-off does, on the flow's parasitics (placement
estimates after the tree, global-route wires after global route). The tree's
figures come from copies of its ``4_cts`` and ``5_1_grt`` databases.

Clock tree stage
----------------

::

    [INFO FLW-0981] clock trunk: 3534 registers in 15 regions, 229 leaves, 41 branches, 8 lanes on the north taps
    [INFO FLW-0987] clock trunk: pclk, 91 registers, 7 leaves, 4 branches
    [INFO FLW-0986] clock trunk: 158 of 229 clock_leaf_* resized, worst 17.5 ps from its side's mean, was 29.6
    [INFO FLW-0982] clock trunk: mean arrivals (ps) lanes slow 617.1, fast 364.2; north slow 546.0, fast 323.9; south slow 589.2, fast 355.7
    [INFO FLW-0983] clock trunk: north take 4 stages at 7 points, against lanes
    [INFO FLW-0983] clock trunk: south take 1 stages at 1 points, against lanes
    [INFO FLW-0985] clock trunk: mean arrivals (ps) lanes slow 617.1, fast 364.2; north slow 619.2, fast 364.8; south slow 608.8, fast 366.6
    [INFO RSZ-0032] Inserted 1227 hold buffers.

The lanes' registers sit 71.1 ps (SS) and 40.3 ps (FF) after the north
registers before the stages, which is the lane's 189.1 ps less the top's
118 ps below the tap. The hook after the tree took 502 s of the stage's
545 s, most of it in the sizing of the leaves. Global route took 14 min.

Global route
------------

::

    [INFO GRT-0018] Total wirelength: 463060 um
    [INFO RSZ-0038] Inserted 207 buffers in 273 nets.
    [INFO RSZ-0046] Found 111 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 111 hold buffers.
    clock report 5_1_grt slow: registers 3534, mean 628.6 ps (598.3 to 655.9), spread 57.6 ps; lanes' registers mean 622.9 ps (-5.6), spread with lanes 57.6 ps; port registers at most 30.2 ps from the mean
    clock report 5_1_grt typ: clock pins over 60 ps of slew 0 of 3633, worst 49.7 ps at u_bus_west/idle_out[0]$_SDFF_PN0_/CLK

Overflow is 0 on every layer. A clock path at SS on the global route, from
the pin to a leaf in the north band::

    29.6   35.5 ^ clock_root/Y (BUFx12_ASAP7_75t_L)
    37.3  104.7 ^ clock_split/Y (BUFx12_ASAP7_75t_L)
    43.7  148.4 ^ clock_north/Y (BUFx12_ASAP7_75t_L)
    47.0  320.4 ^ clock_north_1/Y (BUFx12_ASAP7_75t_L)
    45.8  415.2 ^ clock_north_1_0/Y (BUFx12_ASAP7_75t_L)
    42.2  457.4 ^ clock_north_tap_4/Y (BUFx12_ASAP7_75t_L)
    19.8  536.9 ^ clock_delay_15727_2/Y (BUFx2_ASAP7_75t_L)
    40.5  577.4 ^ clock_north_head_4/Y (BUFx4_ASAP7_75t_L)
    42.3  619.8 ^ clock_branch_13/Y (BUFx12_ASAP7_75t_L)
    45.7  665.4 ^ clock_leaf_91/Y (BUFx4_ASAP7_75t_L)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tree, clock tree
     - trunk, clock tree
     - tree, global route
     - trunk, global route
   * - register insertion, mean, SS / TT / FF (ps)
     - 572 / 440 / 366
     - 615 / 456 / 366
     - 591 / 455 / 379
     - 629 / 468 / 376
   * - register spread, SS / TT / FF (ps)
     - 50 / 53 / 57
     - 53 / 40 / 33
     - 118 / 134 / 143
     - 58 / 44 / 38
   * - lanes' registers against the mean, SS / FF (ps)
     - -2 / -24
     - +3 / -1
     - -3 / -25
     - -6 / -7
   * - port registers, farthest from the mean, SS / FF (ps)
     - 33 / 39
     - 25 / 18
     - 45 / 50
     - 30 / 22
   * - clock pins over 60 ps at TT, worst
     - 120, 163 ps
     - 0, 44 ps
     - 139, 240 ps
     - 0, 50 ps
   * - clock buffers, of which delay stages
     - 871, 678
     - 380, 29
     - 871, 678
     - 380, 29
   * - hold buffers inserted at the stage
     - 3,695
     - 1,227
     - 173
     - 111
   * - setup, SS (ps)
     - +5.1
     - +11.2
     - -11.6 (4 endpoints)
     - +17.3
   * - hold, SS / FF (ps)
     - +11.6 / +9.4
     - +24.9 / +10.0
     - +17.0 / +2.8
     - +26.2 / +10.0
   * - clock power at TT (mW)
     - 7.59
     - 2.92
     - 7.91
     - 3.03
   * - cells, area
     -
     -
     - 22,739, 3,121 um2
     - 18,508, 2,703 um2

Setup and hold are the flow's, after its repair at each stage. The tree's
spread more than doubled between the two stages. The trunk's grew by about
5 ps, and its lanes moved by 6 to 8 ps against the registers, because the lanes
and the registers share the trunk down to the taps and only the short wires
below them differ. The clock power falls by 4.9 mW, mostly the clock
buffers' internal power (5.19 against 1.12 mW), which the delay stages made
up, and the hold buffers fall from 3,868 to 1,338.

Trials on the way
-----------------

The first trunk had repeaters at most 130 um apart, its clock nets on M4 to
M7 and its trunks along the rows next to the lanes. At global route the
router had put 88 um of one 122 um span on M2, two halves of that balanced
net differed by 24 ps, and the registers spread over 84 ps at SS. With the
clock nets that drive no register on M6 and M7, the south taps still spread
over 38 ps, with M2 and M4 stretches in the rows next to the lanes. With the
trunks in the middle of the bands and repeaters at most 65 um apart as well,
97% of the wire of those nets is on M6 and M7, and the spread moves by about
5 ps between the stages. Sizing took the worst leaf from 29.6 to 17.5 ps off
its side's mean. With the sizing allowed 75 ps of slew at SS, a BUFx2 was
left driving 19 registers and the worst clock slew at TT read 55.7 ps at
global route. At 65 ps it reads 49.7 ps, with the same spread. The tree
builder left five ``pclk`` registers at 74 ps of slew at TT, 76 um from
their buffer, so ``pclk`` now gets the same leaves from the script.

Not done
--------

Neither detailed routing nor extraction nor sign-off was run on this
variant, and the make targets and sign-off still use the variant ``tree``.
The worst clock slew at TT is 49.7 ps at global route against the 60 ps
limit, which leaves 10 ps for detailed routing. The insertion at SS is about 40 ps
longer than the tree's, from the repeaters every 65 um, and the same at FF. The lane's insertion
is read from its current views (189.1 ps at SS), not from the shorter tree
that the lane is being rebuilt with. The flow recounts the stages from the
views it is given.
