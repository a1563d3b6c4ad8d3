.. ===========================================================================
.. top_route_1.rst : top congestion over the SRAM pairs
.. ===========================================================================

===========
top_route_1
===========

1 Run
=====

The top RTL with explicit clock gates was synthesized twice. The first
netlist (18,383 cells, 4,004 flops) was placed against the views of the
placed partition as top_place_4. The second (18,406 cells) was synthesized
against the views of the routed partition, whose core_clk insertion is
1.23 to 1.47 ns at the slow corner, and taken through the clock tree and
global routing as top_route_1 to top_route_7. Each run changed one setting,
as given in the following table.

===========  ===========  ==========  =======  =======  ====================
Run          Utilization  SRAM gap    Metal3   Metal5   Global route
===========  ===========  ==========  =======  =======  ====================
top_route_1  50%          120 um      0.50     0.15     overflow
top_route_2  50%          120 um      0.30     0.05     stopped (GRT-0116)
top_route_3  42%          120 um      0.30     0.05     nearly clean
top_route_4  40%          120 um      0.30     0.05     clean, routed to GDS
top_route_5  50%          120 um      0.20     0.00     stopped (GRT-0232)
top_route_6  50%          1,000 um    0.30     0.05     nearly clean
top_route_7  50%          1,400 um    0.30     0.05     nearly clean
===========  ===========  ==========  =======  =======  ====================

Metal3 and Metal5 give the global router's derating of each layer. The
SRAM gap is the distance between the two SRAM pairs (``STITCH_GAP``).
top_route_5 also lowered the placement density from 0.60 to 0.52.

2 Cause
=======

The placed design met timing after the tree (+0.18 ns at the slow corner,
hold +0.10 ns with its margin), but global routing left 10,742 tracks over
the derated capacity on 4,612 gcell edges. Nearly all of it lay on Metal3
and Metal5 over the SRAM pairs, below the relay strips of P1 and P2::

    Metal3          160355         72006           44.90%             9 /  0 / 7081
    Metal5          730086        135396           18.55%             3 /  0 / 1933

The routed partition's abstract blocks Metal2 to Metal5 over most of its
area, which the placed one did not, so every bus between the partitions,
the stitch and the analysis bank runs east and west in the band. Over the
SRAMs (191 um tall) only about 100 um of the 295 um band is left for the
relay strips, the SRAM capture strips and that traffic, and the pairs stood
exactly below the two inner partitions, which carry the most of it.

3 Fix
=====

The top now has its own routing settings (``top_routing_layers.tcl``),
with Metal3 derated by 0.30 and Metal5 by 0.05, against 0.50 and 0.15
inside the partition. That alone did not route (top_route_2). A lower
utilization did (top_route_3 and top_route_4), but the requirement starts
the top at 50%, and the floorplan check holds it between 49% and 70%, so
the 40% layout of top_route_4 was not kept. The SRAM pairs were instead
moved 1,000 um apart, below P0 and P3, which leaves the full band height
free at the middle of the die, where the buses meet (top_route_6). A
wider gap of 1,400 um moved the crowding to the outer edges of the pairs
(top_route_7).

4 Result
========

The figures before and after are given in the following table. Slacks
are those at the end of the setup repair of each stage, before hold
buffers are added.

==================================  ===========  ===========  ===========
Figure                              top_route_1  top_route_4  top_route_6
==================================  ===========  ===========  ===========
Band height (um)                    294.84       347.76       294.84
Utilization, floorplan              49.2%        39.6%        49.2%
Setup after the tree (ns)           +0.176       +0.292       +0.184
Setup at global route (ns)          -0.081       +0.491       +0.403
Overflow (tracks / edges)           10,742 /     1 / 1        51 / 43
                                    4,612
==================================  ===========  ===========  ===========

top_route_4 reached GDS with no router violation. A partial sign-off of it
passed placement, macros, grid, routing, antennas and clocks, and left two
holds in shift mode and three scan inputs without a buffer, which
top_route_8 repairs.

5 Unchecked
===========

The first placement of top_place_4 missed setup by 1.95 ns, from the
stitch's output registers to the accumulator's cross products (673 um
apart, 2,794 um of wire), and the placements of this series put the
accumulator's read data 830 to 1,340 um from the peak finder and the
accumulator's sums. Repair closed each of them after the tree, but a
register between the accumulator's read data and the peak finder would
take that path off the period. No layout of this series other than
top_route_4 was routed in detail.
