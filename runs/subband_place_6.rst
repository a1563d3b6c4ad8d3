.. ===========================================================================
.. subband_place_6.rst : two-row partition placed, Metal3 under the corridor
.. ===========================================================================

===============
subband_place_6
===============

1 Placement
===========

subband_place_6 is the first placement of the partition for two rows of
two. The floorplan script sized it from the measured areas, with the
banks along the north edge at R0, the 512x64 at the south-east corner at
MX and the ports under the corridor::

    floorplan: die 1497.00 x 604.80 um, core 1491.84 x 597.24 um, ratio 2.48
    floorplan: utilization 51.8% of 439584 um2 beside the macros
    macros: strip 182.88 um under the banks, ports' region 707.04 um wide, 120.43 um between the banks
    pins: 128 ports on 128 of 171 free corridor tracks from 4.0 to 694.8 um
    corridor: Metal5 kept free of signals from x 0.0 to 756.0 um

The placer ended with +0.80 ns of setup slack and no failing endpoint.

2 Cause
=======

The trial global route of the placement left 1,295 tracks over the
derated capacity on 747 gcell edges, and 1,206 of them on Metal3::

    Metal3           75053         45359           60.44%             7 /  0 / 1206
    Total           308360        105232           34.13%             7 /  8 / 1295

Under the corridor Metal5 carries no signal, so Metal3 is the only
horizontal layer left there. It was still derated by 0.45 over the whole
die, as on a stack where Metal5 shares the horizontal nets. The log
locates only the tightest spot, at 107% in (100.8, 57.6) to
(129.6, 86.4) um inside the corridor, and not the rest of the Metal3
overflow.

3 Trials
========

subband_place_7 held the cells at the corridor's east edge beside the
512x64 to 35% density. The log does not print the limit, but the
placer's free area fell from 353,733 to 316,276 um2. The overflow rose to
2,385 tracks (2,243 on Metal3), and the placer's slack fell to +0.31 ns.

A further trial route of the subband_place_6 placement is recorded with
subband_place_8. It printed the Metal3 adjustment as 45%, as before, but
gave Metal3 61,720 derated tracks against 75,053, so part of the die was
derated further. The setting itself is not recorded in the log. That
route overflowed by 4,257 tracks, 4,161 of them on Metal3.

4 Fix
=====

In subband_place_8 Metal3 is derated as on a stack without Metal5, by
0.15 inside the corridor and 0.45 outside it. The partition's settings
give the corridor's figure (``SUBBAND_CORRIDOR_METAL3``), and
``flow/scripts/routing_layers.tcl`` sets the layer to it and cuts the
rest of the die further by a region adjustment. The placed database is
that of subband_place_6, because only the router's capacity changed.
Metal3 then had 102,788 derated tracks, and 3 tracks were left over::

    Metal3          102788         44977           43.76%             1 /  0 /  1
    Total           336095        100818           30.00%             1 /  1 /  3

5 Result
========

The figures of the four trial routes are given in the following table,
with subband_place_6 to subband_place_8 shortened to place_6 to place_8
(trial global route of the placed design, estimates of the wires).

===========================  ===========  ===========  ===========  ===========
Figure                       place_6      place_7      trial        place_8
===========================  ===========  ===========  ===========  ===========
Metal3 derate, in / out      0.45 / 0.45  0.45 / 0.45  ..           0.15 / 0.45
Density at the 512x64        free         35%          free         free
Metal3 derated tracks        75,053       75,053       61,720       102,788
Overflow (tracks / edges)    1,295 / 747  2,385 /      4,257 /      3 / 3
                                          1,095        1,645
Overflow on Metal3           1,206        2,243        4,161        1
Tightest spot                107%         115%         112%         120%
Die above 100%               0.9%         2.7%         1.0%         3.6%
Worst slack, placer (ns)     +0.80        +0.31        +0.80        +0.80
Cell area (um2)              239,998      240,185      239,998      239,998
===========================  ===========  ===========  ===========  ===========

6 Unchecked
===========

The overflow of subband_place_8 is nearly gone, but its tightest spot
(120% at (57.6, 14.4) um, by the west ports) and its share of the die
above 100% are the highest of the four. Hold was not read at placement.
None of these placements was routed in detail. subband_route_4 placed
the partition again with the settings of subband_place_8 and routed it.
