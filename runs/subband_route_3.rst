.. ===========================================================================
.. subband_route_3.rst : narrowed partition routed, shallow clock tree
.. ===========================================================================

===============
subband_route_3
===============

1 Clock tree
============

The first tree of subband_place_5, with the buffer distance of 100 um
that the earlier runs had used, was 22 to 30 levels deep::

    [INFO CTS-0017]     Max level of the clock tree: 30.
    [INFO CTS-0901]  Latency 2640.2 - 2969.2 ps, skew 329.0 ps

Its registers sat at 3.06 to 3.32 ns after repair, and the routed design
missed setup by 0.317 ns on the product's code multiplier, with the
capture flop clocked 0.44 ns ahead of the launch flop. Trees built on the
placed design in a scratch session showed that the distance alone made
it deep (28 levels with it, 8 without), so the tree options no longer
give one. The rebuilt tree has 8 levels::

    [INFO CTS-0901]  Latency 1174.3 - 1591.8 ps, skew 417.4 ps

2 Routing and ECO
=================

Global routing ended with 91 tracks over the derated capacity and
detailed routing with no violation. The ECO stage found nothing to
repair. Its figures come from OpenROAD's extraction of the routed DEF
with the corners' capacitance scaled, and agree with sign-off's timing
group on the same layout within 1 ps.

The router's own extraction read this layout's setup at 0.377 ns with
the same scaling, 125 ps below sign-off, and at 0.427 ns with rules
scaled for the slow corner. The decision of the ECO stage is therefore
taken on OpenROAD's extraction, and the router extracts only inside its
repair rounds.

3 Result
========

The figures by stage are given in the following table. Setup is at the
slow corner and hold at the fast one.

==============  ======  ===  ======  ========  ===  ===========
Stage           WNS     TNS  Hold    Overflow  DRC  Cell area
==============  ======  ===  ======  ========  ===  ===========
placement       +0.99   0    ..      43        ..   242,832
global route    +0.068  0    +0.100  91 / 68   ..   258,231
ECO (routed)    +0.501  0    +0.065  ..        0    258,252
sign-off        +0.502  0    +0.064  ..        ..   ..
==============  ======  ===  ======  ========  ===  ===========

The sign-off row is the timing group alone (``signoff run --only timing``).
Global routing is timed on the flow's estimates, which take the platform's
layer resistance and read about 0.43 ns worse than the routed design.
