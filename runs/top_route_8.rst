.. ===========================================================================
.. top_route_8.rst : top routed to GDS against the routed partition
.. ===========================================================================

===========
top_route_8
===========

1 Run
=====

The top netlist of 18,406 cells was taken from the floorplan to GDS with
``make layout-top``, against the views of the routed partition, with the
SRAM pairs 1,000 um apart as found in top_route_6. The GDS holds the
partition's GDS four times. The outline is given in the following table.

=================================  ==========================
Figure                             Value
=================================  ==========================
Die                                3,613.92 x 1,311.66 um
Aspect ratio                       2.76
Band height                        294.84 um
SRAM pairs (x)                     453.7 to 1,307.0 um and
                                   2,307.0 to 3,160.2 um
Utilization at the floorplan       49.2% (target 50%)
Utilization after placement        52.0%
Chains                             500 to 501 top flops each, 2 lockups
Cells after routing                23,066 (430,833 um2, no fill)
=================================  ==========================

2 Clock tree
============

The tree builder balances the partitions' clock pins against the latest
insertion of their timing view, which left the partitions' registers about
0.3 ns ahead of the top's. ``top_cts.tcl`` therefore adds buffers on each
partition's clock pin until the middle of the view's insertion (1.23 to
1.47 ns) meets the middle of the top's registers. It also moves each
SRAM's clock pin up the tree until it leads every flop that captures its
read data by at least 0.05 ns, buffers the scan inputs, which the stitch
joined straight to flops, and only then runs the repair. The arrivals at
the slow corner on the extracted wires are given in the following table
(late arrivals, in ns).

=====================================  ==============  ========
Sinks                                  Arrival         Spread
=====================================  ==============  ========
core_clk, top registers                2.161 to 2.389  0.228
core_clk, partition pins               0.840 to 0.893  0.053
core_clk, partition registers (view)   2.072 to 2.366  0.294
core_clk, SRAM pins                    2.057 to 2.133  0.077
core_clk, their capture flops          2.199 to 2.343  0.144
l1_fclk, capture flops and FIFO        0.586 to 0.617  0.031
l5_fclk, capture flops and FIFO        0.622 to 0.633  0.011
=====================================  ==============  ========

Over both levels core_clk reaches its registers between 2.07 and 2.39 ns,
which is 0.32 ns of skew against the limit of 0.6 ns, and 2.39 ns of
insertion against 5.1 ns. Each SRAM's pin leads its capture flops by 0.13
to 0.15 ns. The lane data reach the capture flops 0.2 ns after the pin
(0.08 ns at the fast corner), and the lane clocks 0.59 to 0.63 ns, so
data and clock stay 0.4 ns apart. The lane trees' insertion is 0.6 ns,
within the 1.5 ns allowed.

3 Routing
=========

Global routing left 100 tracks over the derated capacity on 84 gcell
edges, all within the free tracks. Detailed routing ended with no
violation, and no antenna violation was found after the 512 diodes at
the partitions' pins. Setup was +0.57 ns at global route and +0.55 ns
after detailed routing, and hold +0.09 ns.

4 Sign-off
==========

The whole sign-off run (``signoff run signoff/acq_top.toml --record``)
followed the partition's whole run, which passed. Every check passed but
levels and record, which failed only on their rows in signoff/pending,
since removed. The figures are given in the following table.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Setup, func, slow                      +0.189 ns
Hold, func, fast                       +0.060 ns
Setup and hold, shift                  +7.694 and +0.060 ns
Port registers, core_clk               0.065 ns from the mean
Clock slew at typical                  66.8 ps (at most 150)
Power (workload), top alone            18.5 mW
Power with the four partitions         100.0 mW
IR drop                                0.11% (1.26 mV)
Router violations                      0
DRC markers (main and extra rules)     0
Cells over both levels                 71,870
=====================================  ==========================

A first run of single groups, on the layout of top_route_4, failed hold
in shift mode by 0.027 ns, from the last flop of a chain in the l5_fclk
tree into a partition's chain, and found three scan inputs with no
buffer. Both are gone here. The chains now end on core_clk flops, and
``top_cts.tcl`` puts a delay cell on any step from a lane tree into a
partition's chain, should a later stitch leave one again. The equivalence
checks failed at first on the partitions' scan inputs, which the stitch
joins to the chains and synthesis left tied. They are now held low in the
comparison, since the partition ignores them with scan_en low, and 43 of
13,052 points of the check against the RTL rest on random cycles (the
accumulator's cross products).

The kit's antenna deck, made stricter as for hardened blocks so that a
driver joined only on a higher metal does not count, found no marker in
the merged GDS.

5 Unchecked
===========

Density was not checked. The partitions' insertion is read from their
slow timing view, not from flat timing across the levels.
