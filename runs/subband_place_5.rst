.. ===========================================================================
.. subband_place_5.rst : the partition narrowed to 816.6 um
.. ===========================================================================

===============
subband_place_5
===============

1 Cause
=======

The outline of the top was 2.76 times as wide as tall against about
twice, and in a row of four the ratio falls only as the partitions
narrow. The partition was narrowed from 892.2 um to 816.6 um, so that the
512x64 (784.48 um) spans the core at the north edge with its pins facing
south. The banks stand below it, facing each other across the butterfly
band, with about 63 um on either side (53 um beyond the halos). The cell
library is the kit's release 0.1.4 from this run on.

The floorplan script sized the partition from the measured cell area at
52% utilization::

    floorplan: cells 227762 um2 (scan twins), macros 451403 um2
    floorplan: die 816.60 x 1103.76 um, core 811.68 x 1096.20 um, ratio 0.74
    floorplan: utilization 52.0% of 438361 um2 beside the macros

2 First placement
=================

With a strip of 30 um below the 512x64, the read flops of the 512x64 did
not fit their capture region (GPL-0301, 102.3%). With 44 um they did. The
band between the banks then took 45% of the height below the strip, as
in the first pass, and the trial global route overflowed by 2,514 tracks,
nearly all of it vertical on Metal2 in the side channels beside the lower
bank::

    Metal2           48888         22961           46.97%             0 / 10 / 1998
    Total           433177        140496           32.43%             4 / 13 / 2514

Of the nets that crossed the lower bank's height, most joined registers
of one unit: the product's code and phase multipliers and the butterfly's
multiplier had been placed partly in the band and partly in the south
region. The south region (230 um) had room for them, and the placer used
it.

3 Fix
=====

The band now takes 75% of the height below the strip
(``SUBBAND_BAND_SHARE``), which leaves a south region of 105 um for the
capture, lag output and pin registers, and the channels beside the banks
are held to 30% density. The product and butterfly then stay in the band.

4 Result
========

The figures of both placements are given in the following table
(trial global route of the placed design, estimates of the wires).

===========================  =============  ===============
Figure                       band 45%       subband_place_5
===========================  =============  ===============
Band / south region (um)     189.0 / 230.1  313.7 / 105.3
Overflow (tracks / edges)    2,514 / 1,031  43 / ..
Tightest spot                115%           107%
Wire demand (tracks)         140,496        117,582
Worst slack, placer (ns)     +0.86          +0.99
===========================  =============  ===============
