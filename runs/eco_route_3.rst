.. ===========================================================================
.. eco_route_3.rst : sign-off of the ECO and its three faults
.. ===========================================================================

===========
eco_route_3
===========

1 Runs
======

Sign-off of release 1.3.1's configuration found three faults of the
edits in turn, each in a run of its own.

========================  ===============================================================  ====================================
Group                     Sign-off's line                                                  Fix
========================  ===============================================================  ====================================
electrical                ``fanout ... worst _23687_/Y 12 (at most 8)``                    sources need room under the limit
structure, equiv, rtl     ``loop ... (rebuffer4527, spare_41_and2_1, spare_41_inv_1)``     no source below a patched pin
electrical                ``... sync_out$_DFF_PP0_/Q 521.9 fF (at most 300)``              repeaters of spare inverters
========================  ===============================================================  ====================================

The first layout gave START four new loads on a net that already had
eight. The edits now count each candidate net's loads and take a
gate per counter (lane-active AND NOT START), with one spare inverter
where patched pins see lane-active inverted. The patch then went on the
first buffer whose fanout reached only the counter, rebuffer4505/A, which
the router found shut in by the held wiring around it; a pin that the
router finds shut in is left unpatched in the next round, and the pins
below it are patched instead. The AND2 of the L5 lane then read a net
below one of its own patched pins. With those nets left out, the only
nets with lane-active and no wiring above Metal4 were the lane flops'
own outputs at the west edge, and one new wire of 2.8 mm loaded the L5
flop with 522 fF. A source more than 600 um from its gate is now carried
there by pairs of spare inverters.

2 Result
========

On the final layout the groups frozen, equiv, rtl, structure, electrical,
slack, antenna, clocks, placement and routing passed (run
``eco_check3``)::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25
    PASS  equiv        6 of 6 items passed
    PASS  frozen       8 of 8 items passed
