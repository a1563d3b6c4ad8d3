.. ===========================================================================
.. subband_route_1.rst : first clock tree and global route of the partition
.. ===========================================================================

===============
subband_route_1
===============

1 Run
=====

The partition was placed again from the floorplan with 8 threads and
taken through the clock tree to global route. The tree builder was given
clusters of 8 sinks, 100 um between buffers and a skew bound of 0.3 ns,
and the tree repair of the flow was replaced by the POST_CTS script,
which reads the SDC again on the built tree and repairs with a hold
margin of 0.1 ns. Global routing used the shared layer adjustments of
0.65 on Metal2, 0.50 on Metal3 and 0.15 above.

The tree had 568 buffers and 1,662 to 1,897 ps of insertion (234 ps of
skew by the tree builder). Each SRAM clock pin arrived 0.12 to 0.15 ns
ahead of the flops that capture its read data.

2 Cause
=======

Global routing ended with 345 tracks over the derated capacity on 193
gcell edges, almost all of it on Metal2, and setup only just met::

    [INFO GRT-9038] Overflow of the first routes: 6009 tracks on 4863 gcell edges, 4554 edges short of tracks.
    [INFO GRT-9010] 193 gcell edges exceed the adjusted capacity by 345 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (57.6, 532.8) (86.4, 561.6) um: 104% of what detailed routing can fill; 0.2% of the die is above 100%.
    [INFO FLW-0009] Clock core_clk slack 0.044

The congestion report put 878 of the 1,079 overflowed tracks of the
first pass on Metal2, in the west channel beside the 512x64, while Metal4
and Metal5 were filled to 32% and 15% of their derated capacity. Metal2
keeps only a third of its tracks at 0.65, which is less than the pin
access of this channel needs.

3 Fix
=====

``flow/scripts/routing_layers.tcl`` takes a level's own figure for a
layer from ROUTE_ADJUST_<layer>, with the former figures as defaults, so
the top is unchanged. The partition sets 0.55 on Metal2 and 0.45 on
Metal3 in ``flow/acq_subband/config.mk``. Because the placer reads the
same adjustments, the partition was placed again. The result is
subband_route_2.

==========================  ===============  ===============
Figure                      subband_route_1  subband_route_2
==========================  ===============  ===============
Metal2 / Metal3 adjustment  0.65 / 0.50      0.55 / 0.45
Overflow (tracks / edges)   345 / 193        1 / 1
Tightest spot               104%             104%
WNS at global route (ns)    +0.044           +0.601
Tree insertion (ps)         1,662 to 1,897   1,324 to 1,565
==========================  ===============  ===============

The cell area of subband_route_1 was not kept, since its databases were
overwritten by the next run.
