.. ===========================================================================
.. top_route_20.rst : release 1.3's top
.. ===========================================================================

============
top_route_20
============

1 Run
=====

The lane clock muxes are fixed by ``flow/scripts/top_lane_clocks.tcl`` at
the start of global placement, after the rows are cut around the macros,
and the rails at y = 170.10 um and 189.00 um again stop at the SRAMs
(``FOLLOWPIN ( 0 170100 ) ( 141120 170100 )``). The rest is as in
top_route_19. The flow read::

    lane clocks: l1 clock mux at x 0.00 um, y 170.10 um
    lane clocks: l5 clock mux at x 0.00 um, y 189.00 um
    spare cells: 55 clusters, 990 cells, farthest row location 95.3 um from a cluster
    top clocks: l1 capture branch drives 8 sinks
    top clocks: l5 capture branch drives 8 sinks
    mode func setup 0.675 hold 0.085

2 Sign-off
==========

Sign-off's size, placement, power, slack and routing groups gave setup
+0.667 ns and hold +0.085 ns, recorded in ``runs/signoff.csv``. A whole
run was started one minute after the partition's whole run, so its LVS
read the partition while that run had no verdict yet (``error
inside/acq_subband: nothing shows that this macro is clean``), and its
DRC, beside two other sign-off runs, had not ended after 85 minutes; it
was stopped. The release build ran the top after the partition.

The L5 capture clock reaches its flop 0.462 ns after the pin in the
flow's parasitics (0.758 ns in release 1.2), with the data 0.160 ns
after it. This layout is release 1.3's top, and its routed DEF is the
start of the ECO (eco_route_1 to eco_route_4).
