.. ===========================================================================
.. eco_route_2.rst : pin access and kept wiring in the scratch session
.. ===========================================================================

===========
eco_route_2
===========

1 Runs
======

Three rounds on top_route_20 each stopped at a different point, in this
order.

=====  ==========================================================  ==================================================
Round  Stop                                                        Fix
=====  ==========================================================  ==================================================
1      ``No access point for spare_23_or2_1/A``                    spare tie nets are routed afresh
2      ``net _09782_: the router moved kept wiring: Metal3 RECT``  see round 3
3      ``net _09782_: the router moved kept wiring: Metal4``       a routed net's wiring is replaced whole
=====  ==========================================================  ==================================================

A cluster's tie net runs along the cells whose inputs it still holds, and
once the spare's inputs were cut from it, its kept wiring left them with
no access point. A tie net that gives up inputs is now routed afresh; it
lies within its cluster on Metal1 to Metal3. The router routes a net that
gains a pin as a whole and moved 2 of its kept elements, so such a net,
which has no wiring above Metal4, takes the router's wiring whole.

2 Result
========

The fourth round passed the ECO's own check::

    Via4            13672   2fd52a9c9677d7ee      13672   2fd52a9c9677d7ee  unchanged
    Metal5          30311   1ece72d35846866c      30311   1ece72d35846866c  unchanged
    TopVia1          1499   4c132ed17406d24d       1499   4c132ed17406d24d  unchanged
    TopMetal1        2360   6a1273eb3003e8bc       2360   6a1273eb3003e8bc  unchanged
    DRC route_drc.rpt                                      0 violations
    metal_eco: PASS

Its whole sign-off run (eco_route_3) failed on fanout.
