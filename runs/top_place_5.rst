.. ===========================================================================
.. top_place_5.rst : two-row top placed, regions, ports and layers
.. ===========================================================================

===========
top_place_5
===========

1 Floorplan
===========

top_place_5 to top_place_8 placed the top of the two-row floorplan against
the views of subband_route_4's first route. The floorplan script sized the
die from the measured areas::

    floorplan: cells 390749 um2 (scan twins), partitions 4 x 1497.0 x 604.8 um, SRAMs 318880 um2
    floorplan: die 3009.12 x 1576.26 um, 4743155 um2, ratio 1.91, band 347.76 um
    floorplan: utilization 49.4% of the top's region less SRAMs, 791359 um2
    macros: partition rows at y 351.54 and 971.46 um, SRAM pairs from 151.28 to 2857.84 um

2 Regions
=========

The first placement stopped in global placement, because the cells that
belong to no region lacked rows::

    [INFO GPL-0019] Utilization:                   101.189 %
    [ERROR GPL-0301] Utilization 101.189 % exceeds 100% in region top-level.

A placement region that holds cells is closed to all other cells, so
the rows of the regions were lost to the rest of the top. A second
attempt with only the lanes region shortened stopped at the same figure,
and so did a third that repeated global placement alone. The regions
were then cut down to the sizes in the following table, and the cells of
no region took 80.2% of their rows.

======================  ========================  ========================
Region                  First attempt             top_place_5
======================  ========================  ========================
lanes                   y = 3.8 to 351.5 um       y = 3.8 to 251.5 um
track_west, track_east  200 x 207.7 um            80 x 60 um
relay_0 to relay_3      70 um tall                40 um tall
Utilization, top-level  101.2%                    80.2%
======================  ========================  ========================

A trial global route made while placement was stopped read a placed
database left by an earlier layout (its TopMetal1 has 34,341 tracks
against 93,023 on this die), so its overflow of 2 tracks is no figure of
this floorplan.

3 Global routing
================

The trial global route of top_place_5 overflowed by 9,524 tracks, with
the tightest spot at 392% near (2304.0, 864.0) um over P1::

    Metal2           76096         26518           34.85%             0 / 10 / 1619
    TopMetal1          54145         25074           46.31%             0 /  1 / 5937
    Total          1237082        276476           22.35%             7 / 13 / 9524

The top's ports had been placed at the height of the south row,
beside the partitions and off the band that holds their logic (the lane
pins at y = 773.6 to 803.9 um and the east ports at y = 700.1 to
876.5 um). Each of the next three runs changed one setting:

- top_place_6 puts the ports in the band (the lane pins at y = 161.3 to
  191.5 um and the east ports at y = 87.8 to 264.2 um). TopMetal1 still
  overflowed by 1,570 tracks at its derate of 0.15.
- top_place_7 no longer derates TopMetal1, which cleared it. Metal2 and
  Metal4 then overflowed, with the tightest spot at 175% near
  (172.8, 403.2) um, over P0 and above the band.
- top_place_8 keeps Metal2 to Metal5 off the partitions' edge margins and
  the column channels above the band, which left 4 tracks::

    channels: 5 areas above the band kept off Metal2 to Metal5

4 Result
========

The figures of the four placements are given in the following table
(trial global route of the placed design, estimates of the wires).

==========================  ===========  ===========  ===========  ===========
Figure                      top_place_5  top_place_6  top_place_7  top_place_8
==========================  ===========  ===========  ===========  ===========
TopMetal1 derate            0.15         0.15         none         none
Overflow, Metal2            1,619        378          498          4
Overflow, Metal4            985          46           159          0
Overflow, TopMetal1         5,937        1,570        0            0
Overflow, total             9,524        2,001        662          4
Tightest spot               392%         175%         175%         178%
Die above 100%              8.6%         2.5%         1.9%         10.3%
Worst slack, placer (ns)    -0.001       +0.405       +0.467       +0.414
Cell area (um2)             414,779      414,442      414,456      414,420
==========================  ===========  ===========  ===========  ===========

top_place_5 also overflowed Metal3 by 833 tracks and Metal5 by 150.

5 Unchecked
===========

top_place_8 leaves only 4 tracks over the derated capacity, but 10.3% of
the die asks for more than detailed routing can fill, with the tightest
spot at 178% near (2102.4, 360.0) um, just above the band. Its placement
was routed in detail as top_route_11. Hold was not read at placement.
