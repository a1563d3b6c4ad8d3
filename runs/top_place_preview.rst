.. ===========================================================================
.. top_place_preview.rst : first top placements and the unit regions
.. ===========================================================================

=======================
top_place_preview
=======================

1 Run
=====

Before the top netlist was delivered, the top was synthesized by ``make
synth-top`` into a build folder of its own (22,443 cells, 3,923 flops),
against the partition's placed slow view, and placed in
``build/flow/preview``. These runs tried the top's floorplan, grid,
regions and scan stitch. They are not the top's layout.

2 Floorplan
===========

The outline figures are given in the following table.

=================================  ==========================
Figure                             Value
=================================  ==========================
Die                                3,613.92 x 1,304.10 um
Aspect ratio                       2.77
Band height                        309.96 um
Partition origins (x)              0, 907.2, 1,814.4, 2,721.6 um
Channels                           15.00 um
Utilization at the floorplan       49.5% (target 50%)
Utilization after placement        52.3%
=================================  ==========================

The aspect ratio is above the plan's 2.5 because the partitions came out
990 um tall.

3 Cause
=======

In the first run, with no regions, the units stood far from where the
plan puts them. The L1 FIFO was placed around x = 1,800 um and the L5
FIFO around x = 3,540 um, far from the lane pins and capture flops on
the west edge, and each partition's relay registers spread over up to
1,800 um. The accumulator's read flops stood up to 1,080 um from their
SRAMs (see subband_place_2).

4 Fix
=====

``flow/scripts/top_regions.tcl`` now holds the lane capture and both
FIFOs within 150 um of the west edge, the tracking port and report link
within 100 um of the east edge, and each partition's relays in a strip
440 um wide and 70 um deep below its ports. The tracking relays join the
strips of P1 and P2, at about a third and two thirds of the width. A
region of this kind also keeps other cells out, so a first try with the
stitch, analysis bank, sequencer and accumulator held to the middle of
the band overflowed global placement (107.8%), and separate strips for
the tracking relays, which overlapped the partition strips, left 41
cells without a site in detailed placement. Both were dropped.

5 Result
========

The figures before and after are given in the following table.

============================  ===================  ===================
Figure                        top_place_preview_1  top_place_preview_2
============================  ===================  ===================
WNS (ns)                      +0.204               +0.604
Hold (ns)                     -0.383               -0.132
L1 FIFO x (um, mean)          1,796                102
L5 FIFO x (um, mean)          3,539                105
Relays of P0 x (um)           320 to 1,709         331 to 655
============================  ===================  ===================

The worst setup paths now run from the scan_en port to the partitions'
scan_en pins (0.60 ns to spare), then the accumulator's squares
(0.90 ns). The carrier NCO's phase register still spreads over about
2,000 um, with 0.95 ns to spare. The check passed on this placement,
with 8 chains of 490 to 491 top flops, one lockup latch on each of the
two chains that open with a lane.
