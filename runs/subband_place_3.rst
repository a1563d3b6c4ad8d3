.. ===========================================================================
.. subband_place_3.rst : partition placed from the second netlist
.. ===========================================================================

=======================
subband_place_3
=======================

1 Run
=====

The second partition netlist (13,815 cells, 1,767 flops) replaced the
first in the flow, which restarted at the floorplan, with the SRAM read
strips of subband_place_2. The figures are given in the following table.

=================================  ==========================
Figure                             Value
=================================  ==========================
Cell area at the floorplan         227,762 um2 (scan twins)
Die                                892.20 x 1,013.04 um
Utilization at the floorplan       51.7% (target 52%)
Utilization after placement        54.6%
Butterfly band height              162.01 um
South region height                189.00 um
Chains                             441, 442, 442, 442 flops
Placed cells                       15,631 and 3 SRAMs
=================================  ==========================

2 Result
========

Setup has 1.05 ns to spare. The phase multiplier and the bank read flops
are the worst ends::

    u_product.u_phase_multiply.product_a[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.98    6.92    1.05 (MET)
    u_butterfly.banks[0].u_bank.b_rdata[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.99    6.92    1.07 (MET)

Hold misses only into the banks' data inputs (0.39 ns required), as
before. The trial global route left 477 tracks over the derated capacity
on 214 gcell edges, all within the raw tracks, with the tightest spot at
103% in the east channel beside the 512x64. The floorplan check passed.
The partition views in ``build/views`` were written again from this
placement, and the top was placed against them (top_place_1).

3 Unchecked
===========

The clock tree, routing, antennas, DRC, LVS and IR drop have not been
run on this design. A trial of the clock tree hook on a copy of an
earlier placement, outside the build folder that the flow uses, built
the tree and repaired hold, which shows that the hook runs, not how the
partition will close.
