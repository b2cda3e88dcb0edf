Lane skew: the clock tree built on an M3 clock-wire estimate, routed (lane-clock-wires-1)
========================================================================================

Third attempt on the lane's skew (73.9 ps at SS against 50 ps, release run
signoff-all-4).  runs/lane-clock-gates-1.rst found that the clock-tree
stage estimates every clock wire as M5 (``set_wire_rc -clock -layer M5``
in ``flow/lane/pre_cts.tcl``) and reads 20.4 ps of register spread there,
while most of the routed clock wire lies on M2 to M4.  Here the tree was
built on an M3 estimate, the middle of the routed layers, and routed.

Run
---

The lane's placement of record (byte-equal, MD5
a790f2039a9c87ea205d448d2f40ddf6) taken through the clock tree with the
estimate's layer set to M3 (a one-line change of ``pre_cts.tcl`` in a
checkout of its own, not kept), eight threads; then global and detailed
route on fourteen threads (0 violations after 14 passes) and the flow's
finish.  Branch-net moves and gate moves off.  At the clock-tree stage::

    [INFO FLW-0962] clock tree: register latency slow 219.8 fast 138.4

Sign-off's timing checks on the routed lane (``signoff run
signoff/pme_lane.toml -D stage=gate3 --only
corners,parasitics,slack,clocks,electrical -j 14``)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.024153 ns (at least 0), u_fetch.end_node[3]$_DFFE_PP_/QN to u_match_fifo.entries[252]$_DFFE_PP_/D; 83 of 12078 endpoints miss, by 0.8561 ns in all
    PASS  parasitics, electrical, corners, clocks
    figures: period_ns=1 setup_slack_ns=-0.024153 hold_slack_ns=0.006556

and ``checks/flat_sta.sh skew --lane-alone`` on that extraction::

    lane      clk     5577 pins  insertion min  201.8 mean  224.4 max  257.4  skew   55.6 ps, over 50   (SS)
    lane      clk     5577 pins  insertion min  125.0 mean  137.0 max  154.3  skew   29.3 ps, within 50 (FF)

Reading
-------

The skew fell from 73.9 to 55.6 ps, but from the early side: no register
now sits on a branch net (earliest 201.8 against 179.8 ps), as with the
branch-net move of lane-route-5 (52.9 ps).  The late side moved the wrong
way (257.4 against 253.7 ps): the uniform M3 estimate lengthens every
clock net alike, so it does not tell the tree builder that the gated
sub-trees lie lower than the rest.  Setup at SS missed by 24.2 ps on the
match-flag lookup (83 endpoints), where the lane of record has 3.3 ps to
spare.  The lane of record stays; this lane is not used.

What follows
------------

Three attempts on the lane's skew have now been made (lane-route-5,
lane-clock-gates-1, this run).  Its best routed figure is 52.9 ps with a
setup miss (lane-route-5); the lane of record reads 73.9 ps.  What the
three show is where the late side comes from, the clock gates' sub-trees
routed on M2 to M4, and that an estimate alone does not fix it.  A fix
would route those nets on the layers that the estimate assumes, or
balance the gated groups on the routed extraction, as the top's trunk was
balanced (top-route-6).
