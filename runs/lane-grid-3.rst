Lane power grid, third attempt (lane-grid-3)
============================================

The routed lane of lane-route-3 dropped 0.88% on VDD in ``checks/lane_ir.tcl``
(sign-off's own ir check cannot run, see signoff/pending), at 15 nodes of one
row fragment at y = 118.5 um, x = 70.3 to 71.7 um, beside the segment
buffer's upper SRAM.  Reading the special wires of that database showed the
cause: the core's M5 pairs sit at x = 66.12 / 66.312 um, then 71.52 / 71.712
um, and the VDD strap of the second pair is missing over the whole height.
Its far edge, 71.832 um, lies 14 nm inside the 2.0 um halo of the SRAMs that
start at x = 73.818 um, and the macro grid took it away.  The rows from 66.4
to 71.8 um were then fed from the strap at 66.3 um alone, along M2.

Tries, each judged on the floorplan's special wires and on the placed lane
with lane-signoff-4's instance power table (38.6 mW at placement, before the
clock tree; one repair buffer that the new placement names differently was
given the power of another of its type):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD strap at 71.7 um
     - M6 channel strap at y = 89.5 um
     - drop at placement, VDD / VSS
   * - lane-route-3 (offset 0.300 um, macro halo 2.0 um)
     - cut
     - present
     - 0.38% / 0.22%
   * - macro halo 1.9 um
     - kept
     - lost
     - 0.19% / 0.66%
   * - offset 0.252 um (one M5 track west)
     - still cut
     - present
     - not placed
   * - offset 0.156 um (three tracks west)
     - kept
     - present
     - 0.24% / 0.26%

With the 1.9 um halo, pdngen no longer added the M6 strap that joins the
short M5 pieces in the channel between bank B1 and the lower segment-buffer
half, and VSS there rose to 0.66%.  One track was not enough, because pdngen
keeps the strap's own spacing (72 nm) clear of the halo as well.  Three
tracks keep both straps, and ``flow/lane/pdn.tcl`` now uses offset 0.156 um.
``flow/check_floorplan.tcl`` passes on that placement.

The routed lane had more than 2.3 times the placed drop (0.88% against
0.38%), from the clock tree and the repair buffers, so the new grid is
expected near 0.6% once routed.  That lane was built through detailed route
(``make lane-final`` in a work area of its own, 7,235 s of detailed route on
CPUs shared with the top's runs) and sign-off's timing checks were run on it
(``--only corners,parasitics,slack,clocks,electrical -j 4``)::

    FAIL  electrical   fail slew/func/SS: 26 pins over; worst _37580_/B 0.3312 ns (at most 0.32)
                       fail slew/func/FF: 32 pins over; worst _37580_/B 0.3445 ns
    FAIL  slack        fail setup/func/SS: -0.033647 ns, evt_ready to u_match_fifo.entries[83]$_DFFE_PP_/D;
                       88 of 12078 endpoints miss
    PASS  clocks, corners, parasitics        hold +5.0 ps

The same flow on the earlier grid met setup by 3.3 ps with no slew pin
(lane-signoff-4), so the new placement lost about 37 ps on the evt_ready
input and left slew items that the lane's ECO stage or a new placement has
to take.  Its drop was not measured (the power step's instance table needs
the workload run), and it has no whole run and no views for the top yet;
the lane of record stays that of lane-route-3.

A 0.312 um macro strap (in place of 0.216 um) was set for the top's M4.W.3
markers and taken back before any run with it finished; see
runs/top-signoff-3.rst.
