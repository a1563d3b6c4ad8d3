.. ===========================================================================
.. top_place_1.rst : first placement of the top
.. ===========================================================================

=======================
top_place_1
=======================

1 Run
=====

The delivered top netlist (22,855 cells, 3,830 flops) was placed with
``make place-top`` against the partition views of subband_place_3, with
the unit regions and read strips of the preview runs. The figures are
given in the following table.

=================================  ==========================
Figure                             Value
=================================  ==========================
Cell area at the floorplan         417,537 um2 (scan twins)
Die                                3,613.92 x 1,326.78 um
Aspect ratio                       2.72
Band height                        309.96 um
Utilization at the floorplan       49.3% (target 50%)
Utilization after placement        51.8%
Chains                             478 to 479 top flops each, 2 lockups
=================================  ==========================

The band height is set by area, 79 um above its floor of the SRAM
height plus 40 um. The die is 2.72 times as wide as tall, against the
plan's 2.5, because the partitions are 1,013 um tall.

2 Result
========

Setup has 0.28 ns to spare at the slow corner. The worst ends are the
peak finder's registers fed from the accumulator's read flops::

    u_peak_finder.low_value2[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.93    7.65    0.28 (MET)
    u_peak_finder.low_value2[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.95    7.58    0.37 (MET)
    u_subband1/scan_en (acq_subband)        5.64    5.16    0.48 (MET)

That path runs about 1,520 um, from bank 0 in the west pair to the peak
finder near the east end, with 1.8 ns of buffers and 1.1 ns of wire. A
register between the accumulator's read data and the peak finder would
take it off the period. The analysis bank's internal paths also span
about 2,000 um (0.98 ns to spare), since the bank spreads to feed all
four partitions. Hold misses by 0.09 ns before the tree. The trial
global route left 468 tracks over the derated capacity on 375 edges,
all within the raw tracks, with the tightest spot (110%) over the east
SRAM of the east pair, where only Metal5 and TopMetal1 pass. The
floorplan check passed.

3 Second netlist
================

The top was synthesized again against the partition views of
subband_place_3 (22,758 cells) and placed as top_place_2. The figures
before and after are given in the following table.

================================  ===========  ===========
Figure                            top_place_1  top_place_2
================================  ===========  ===========
Die (um)                          3,613.92 x   3,613.92 x
                                  1,326.78     1,323.00
Band height (um)                  309.96       306.18
Utilization, floorplan / placed   49.3 / 51.8  50.0 / 52.7
WNS (ns)                          +0.279       +0.418
Hold before the tree (ns)         -0.093       -0.147
Overflow (tracks / edges)         468 / 375    404 / 311
================================  ===========  ===========

In top_place_2 the worst ends are the partitions' scan_en pins, 1,770 um
from the scan_en port (0.42 ns to spare), then the stitch (0.83 ns) and
the carrier NCO, whose phase register drives the wipe-off across about
2,400 um (0.93 ns). The peak finder's path of top_place_1 now has more
than 1 ns to spare, by a different placement rather than a change of
design, so the register proposed above still stands. The tightest
routing spot (113%) is again over an SRAM of the east pair.

4 Unchecked
===========

These results rest on partition views from a placed partition with
ideal clocks, so the partition's clock-to-output times and the top's
balance against the partition's tree are estimates. Flat timing across
the levels, the clock tree, routing, antennas, DRC, LVS and IR drop have
not been run.
