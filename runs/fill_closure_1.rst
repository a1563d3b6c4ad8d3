.. ===========================================================================
.. fill_closure_1.rst : outline, fill, density and timing with fill
.. ===========================================================================

==============
fill_closure_1
==============

1 Runs
======

The work started from the layouts of release 2.0 (RTL of c34ace6,
unchanged) in the working build folder. The top was laid out again once
for the outline. Each fill was judged on both levels' merged GDS with the
slid density windows (``fill_density.py --no-deck``) and with the timing
with fill (``make fill-extract fill-timing``), in work folders fw1 to fw7.
Sign-off ran once on each level with the fill of fw5. The release build
remakes the same layouts and fill from the committed flow.

2 Outline
=========

In release 2.0 the top's rows spanned the die, and the row-end cells'
wells and implants reached past the outline. The per-layer extents of
both levels' GDS, read with KLayout, are given in the following table, in
um from the outline's west and east edges (a negative figure lies
outside).

=========  ==================  ===================  ==================
Layer      Top, release 2.0    Top, release 2.1     Partition (both)
=========  ==================  ===================  ==================
NWell      -0.24, -0.24        2.13, 2.16           2.13, 2.52
pSD        -0.24, -0.07        2.16, 2.33           2.30, 2.69
Activ      0.00, 0.00          2.40, 2.40           2.40, 2.76
Metal1     0.00, 0.00          2.40, 2.40           2.40, 2.76
=========  ==================  ===================  ==================

The top's core now starts 2.40 um (five sites) inside the west edge and
ends as far inside the east edge. The partition's rows already ended
there, and its layout is unchanged. Die, straps (their offset counts
from the die origin), ports, partitions and corridor are unchanged. The
macro placer refused partitions outside the core (MPL-0034), so the
partitions are now placed in the database. The hand-off read-back's new
outline rule fails on release 2.0's GDS::

    FAIL gds: layer 14/0 reaches (-0.24,3.6;3009.19,1576.08), past the outline (0,0;3009.12,1580.04)
    FAIL gds: layer 31/0 reaches (-0.24,3.78;3009.36,1576.65), past the outline (0,0;3009.12,1580.04)

With the new outline, sign-off's slack check of the top alone read
setup +0.345 ns and hold +0.094 ns (release 2.0: +0.558 and +0.077 ns).

3 Fill in the database
======================

The partition's 132,285 fill shapes of fw5 were written into a copy of
its final DEF as database fill, and sign-off's slack check was run on it
in a scratch copy of the project. Its parasitics at the typical and slow
corners were byte for byte those of the run on the unfilled DEF (less the
date), and its final DEF carried the fill. Sign-off's extraction
therefore does not see fill that the database carries, and the timing
with fill stands in for it. Our own extraction of the database variant
gives the unfilled parasitics too (``make fill-extract``).

4 Fill and timing
=================

The fills tried and their results are given in the following table. The
margins are the least over both modes and three corners with the fill
bound on late paths, in ns. Metal2 is the layer with the least window of
800 um at 50 um steps.

====  ============================  ========  ==========  ===========  ============  =========
Run   Fill                          Metal2    Flat setup  Flat hold    Corridor      Clock
                                    least (%)                          setup bound   slew (ns)
====  ============================  ========  ==========  ===========  ============  =========
fw1   tiles to 40%, none kept       29.16     +0.066      -0.018       -0.113        0.256
      away from any net
fw2   clock nets kept 2.0 um on     24.30     +0.193      +0.037       +0.041        0.234
      the layer, 1.0 um above and
      below, from 1.0 um of reach
fw3   targets raised on Metal2,     24.32     +0.192      +0.036       +0.028        0.234
      Metal3, Metal5, TopMetal1
fw4   reach of the clock wires      25.62     +0.169      +0.031       -0.003        0.234
      taken at 0.3 um
fw5   nets of the failing path      25.61     +0.169      +0.031       +0.104        0.234
      kept away as the clocks
fw6   one fill grid a layer         22.26     ..          ..           ..            ..
fw7   own grid per piece, close     25.59     as fw5      as fw5       as fw5        as fw5
      pairs dropped
====  ============================  ========  ==========  ===========  ============  =========

In fw1 the fill added capacitance to every clock tree. With the bound on
late paths the capture clocks arrive later at hold and the mean arrival,
the reference of the port budgets, moves later too: the top's input
``cmd_data[24]`` to ``u_cmd_decoder.cmd_ready`` lost 0.36 ns of setup
because the launch reference rose from 2.04 to 2.21 ns while the capture
clock stayed on the unfilled parasitics. Flat hold failed at the fast
corner (-0.018 ns) and the top's clock slew rose to 0.256 ns. The clock
nets were therefore kept 2.0 um from fill on their own layer and 1.0 um
on the layers above and below (fw2), which closed all three, but the
keep-outs took Metal2 under 25% in the band's middle, where the clock
trees are densest.

Raising the tile targets did not help there (fw3), because the band's
middle had no more room. The keep-outs had counted 1.0 um from each wire's
centre line on every layer, while the clock wires on Metal1 to Metal5 are
0.2 um wide, so their reach was taken at 0.3 um (fw4), which gave back
the room and lifted Metal2 to 25.62%. With more fill near the
partition's wires, the corridor bound's setup fell to -0.003 ns at one
endpoint::

    setup WNS (ns)       0.775    -0.003     0.000    -0.003  u_butterfly.banks[0].write_enable$_DFF_PN0_/D

The 20 nets of that path (``command_valid`` through the write enable's
gates) were listed in ``flow/acq_subband/fill_nets.txt`` and kept away as
the clocks are (fw5), which gave +0.104 ns. No layer was thinned.

5 Sign-off on the filled layouts
================================

Sign-off's DRC of the partition with fw5's fill failed on the fill's own
space::

    fail rule/M2Fil.b: 43 of 'Min. Metal2:filler space = 0.42' at (271.37, 114.83) in acq_subband ...
    fail rule/M3Fil.b: 15 ...  M4Fil.b: 14 ...  M5Fil.b: 1 ...  TM1Fil.b: 5 ...

KLayout's fill sets its own grid in each piece of free area, so two
pieces could hold squares 0.375 um apart. ``fill_check.py`` gained the
fill-to-fill space and found the same 78 pairs. One grid a layer (fw6)
cost Metal2 3.3 points, so each piece keeps its own grid and the squares
of a pair that break the space are both dropped (fw7). The timing of fw7
was not run apart. The release build times its fill.

6 Not covered
=============

The bound of floating fill doubles each capacitor's net increase with
grounded fill, which falls short where the fill screens a wire from the
substrate (integration notes, section 10.5). An extraction that reports
the capacitance to fill apart from the rest was tried with the fill drawn
as nets of their own, with and without pins: the extraction reported no
coupling to them, and the attempt was dropped. Metal2's least window
stays under the aim of 27%.
