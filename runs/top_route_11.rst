.. ===========================================================================
.. top_route_11.rst : antenna ratio on the north row's inputs
.. ===========================================================================

============
top_route_11
============

1 Run
=====

``make layout-top`` took the placement of top_place_8 to GDS against the
views of subband_route_4's first route. Global routing left 27 tracks
over the derated capacity on 26 gcell edges, and detailed routing ended
with no violation. The ECO stage read setup +0.432 ns and hold +0.100 ns
on the flow's constraints, and +0.600 ns and +0.090 ns on sign-off's in
function.

2 Cause
=======

Three nets still broke the antenna rule after the repairs::

    [INFO ANT-0002] Found 3 net violations.
    [INFO ANT-0001] Found 3 pin violations.

The top had already placed 512 diodes where its nets meet the
partitions' pins, and its repair gave up on the three nets, all of which
end inside a partition. The log names one of them,
``g_relay[2].u_relay.sb_data[18]``, but does not print the ratio. The
specification gives it in section 7.2, as 208 against 200 on Metal4,
with about 190 of it from the partition's own route.

3 Fix
=====

The partition places a diode beside each of its 87 input ports
(subband_route_4), and its abstract gives those pins the diode's area.
top_route_12, on the new views, found no antenna violation.

4 Result
========

The figures before and after are given in the following table, from the
ECO stage of each run on the flow's constraints.

==============================  ============  ============
Figure                          top_route_11  top_route_12
==============================  ============  ============
Antenna violations (nets)       3             0
Overflow (tracks / edges)       27 / 26       19 / 17
Router violations               0             0
Setup (ns)                      +0.432        +0.151
Hold (ns)                       +0.100        +0.089
==============================  ============  ============

No sign-off was run on this layout.
