.. ===========================================================================
.. subband_place_4.rst : clock gates on scan_en, and the side channels
.. ===========================================================================

=======================
subband_place_4
=======================

1 Cause
=======

Synthesis ties low the test enable of every clock gate that it infers,
and the scan step is to join it to scan_en. The swap script did not, so
in subband_place_3 the registers behind 128 of the 130 clock gates could
not have shifted. The floorplan check, once it also counted the gates'
test enables, failed on that placement::

    FAIL scan_en: the scan_en tree reaches 2 of 130 clock gates' test enables

After the fix the trial global route of the placement showed 970 tracks
over the derated capacity, with the west channel beside the 512x64 at
118% of what detailed routing can fill.

2 Fix
=====

``flow/scripts/scan_swap.tcl`` now joins the test enable of every clock
gate to scan_en and removes the tie cells left without a load.
``flow/scripts/subband_macros.tcl`` holds the cells in the two channels
beside the 512x64 to half density, to leave room for the nets that pass
between the butterfly band and the south region.

3 Result
========

The figures before and after are given in the following table. The
middle column is the placement with the clock gates joined but without
the density limit.

============================  ===============  ===========  ===============
Figure                        subband_place_3  gates only   subband_place_4
============================  ===============  ===========  ===============
Gates on scan_en              2 of 130         130 of 130   130 of 130
WNS (ns)                      +1.054           +0.941       +0.911
Hold before the tree (ns)     -0.609           -0.639       -0.617
Overflow (tracks / edges)     477 / 214        970 / 383    57 / 57
Tightest spot                 103%             118%         104%
Utilization after placement   54.6%            ..           54.4%
============================  ===============  ===========  ===============

The worst ends are now in the butterfly's multiplier::

    u_butterfly.u_multiply.sum[32]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.97    7.06    0.91 (MET)

The floorplan check passed, with the scan_en tree reaching all 1,767
flops and 130 clock gates at no more than 8 loads a net. The views in
``build/views`` were written again, and the top was placed against them
as top_place_3 (0.55 ns to spare, the partitions' scan_en pins and the
analysis bank at the worst ends, hold met before the tree, 776 tracks
over the derated capacity with the tightest spot at 107% over an SRAM of
the east pair). The top's two clock gates were already on scan_en.
