.. ===========================================================================
.. top_route_16.rst : clock-path slew and the L5 lane's data lead
.. ===========================================================================

============
top_route_16
============

1 Cause
=======

The project's checks on the sign-off parasitics of top_route_15 failed
twice. ``make clock-slew`` found 8 pins of core_clk, 8 of l5_fclk and 16
of scan_clk over the 0.30 ns clock-path limit at the slow corner::

    FAIL clock slew: 8 pins of core_clk in acq_top over 0.300 ns in func mode at the slow corner, worst u_accumulator.g_bank[0].u_bank.u_macro/A_CLK at 0.414 ns
    FAIL clock slew: 8 pins of l5_fclk in acq_top over 0.300 ns in func mode at the slow corner, worst clkbuf_3_5_0__00310_/A at 0.339 ns

The clock pin of SRAM bank 0 had been moved up the tree, as the top's
clock script does for an SRAM pin that would come after its capture
flops, onto the net of ``clkbuf_7_4__f__00308_``. That buffer is an
``sg13g2_buf_1`` that already drove seven leaf buffers within 40 um of
it, and the SRAM's pin lies on the macro's edge further west. The L5 lane's clock mux
drove seven buffers 140 um from it. ``make lane-skew`` failed on the same
lane, whose data reached the capture flops up to 0.865 ns before its clock
against the target of 0.8 ns.

2 Fix
=====

In top_route_16 the top's clock script sizes up each clock buffer whose
loads exceed 0.25 ns on the placement's estimates (``CLOCK_SLEW_TARGET``),
and buffers a net whose driver can't be sized. It resized two buffers::

    top clocks: 2 clock buffers resized and 0 added for the clock-path slew

The clock-slew check then passed, but the L5 lane still missed by up to
0.022 ns (0.822 ns). The lanes region reached 248 um up from the band's
south edge, and the tree builder had spread the lane trees over it. In
top_route_17 the region ends 130 um above the south edge, by the lane
pins::

    regions: lanes        386 cells in x     0.0 to   150.0 um, y    3.8 to  133.8 um

3 Result
========

Both layouts routed with no violation. The figures are given in the
following table, the sign-off ones from runs of its placement, antenna,
parasitics, electrical, slack and routing groups, and the lane and slew
figures from the project's checks on their parasitics.

==================================  ============  ============  ============
Figure                              top_route_15  top_route_16  top_route_17
==================================  ============  ============  ============
Global route overflow (tracks)      12            24            250
Router violations                   0             0             0
ECO setup, flow constraints (ns)  +0.539        +0.613        +0.610
ECO hold (ns)                       +0.060        +0.068        +0.090
Sign-off groups run                 all           6 groups      6 groups
Worst clock-tree slew, slow (ns)    0.414         under 0.300   under 0.300
L5 data lead over clock, slow (ns)  0.865         0.822         0.657
L1 data lead over clock, slow (ns)  ..            ..            0.673
Hand-off model against netlist      0.0236 ns     ..            0.0134 ns
==================================  ============  ============  ============

The global route of top_route_17 overflowed by 195 tracks on Metal2 and
55 on Metal4, with the tightest spot at 200% near (1800, 360) um at the
south edge of u_subband1, where the north row's buses leave the band.
Detailed routing cleared it.

On top_route_15 the hand-off model read the func and shift views at the
slow corner up to 0.0236 ns more optimistic than the netlist, against the
read-back's tolerance of 0.02 ns. The timing model is written by the
router's timer, which read the core clock mux's output transition as
0.072 ns where OpenSTA, like sign-off, reads 0.113 ns, so its clock
arrival at the command flops was 23 ps early. On top_route_17 the worst
difference is 0.0134 ns. The cause in the timers was not taken further.

The figures of record for this layout come from the clean build of the
release.

4 Release build
===============

The trial runs of the top, top_route_11 to top_route_17, were laid out
from a top netlist synthesized before the clock-path limit entered the
constraints, because only the layout was rerun. The release build
synthesized the top again from commit 238b654 (17,997 cells against
18,012) and laid it out with the settings of top_route_17. Its figures
differ from those of top_route_17, as given in the following table, and
its sign-off passed with the figures that top_route_17 recorded, within
the record's tolerance.

================================  ============  =============
Figure                            top_route_17  release build
================================  ============  =============
Synthesized cells                 18,012        17,997
ECO setup, flow constraints (ns)  +0.610        +0.535
Sign-off setup (ns)               +0.593        +0.535
Sign-off hold (ns)                +0.090        +0.078
Cell area (um2)                   437,724       438,653
L5 data lead over clock (ns)      0.657         0.654
================================  ============  =============
