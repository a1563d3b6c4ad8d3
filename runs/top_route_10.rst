.. ===========================================================================
.. top_route_10.rst : top on the narrowed row, kit library, ECO stage
.. ===========================================================================

============
top_route_10
============

1 Run
=====

``make synth-top layout-top`` took the top from the RTL of commit 28a4e76
(the analysis bank's operand register) to GDS against the views of
subband_route_3, with the kit's cell library release 0.1.4 at every
stage. The floorplan script sized the die from the measured areas::

    floorplan: cells 390749 um2 (scan twins), partitions 4 x 816.6 x 1103.8 um, SRAMs 318880 um2
    floorplan: die 3311.52 x 1425.06 um, ratio 2.32, band 317.52 um
    floorplan: utilization 49.9% of 782396 um2 outside partitions and SRAMs

The floorplan check passed: channels of 15.00 um between the partitions,
20.16 um between the SRAMs of each pair, every port on its interface's
side, and 8 chains of 512 or 513 flops with 2 lockup latches.

2 Clock tree
============

At the tree, on the flow's estimates, the partition's views give 1.013 to
1.438 ns from the partition's clock pin to its registers. The top's tree brings the four partition pins to
1.07 to 1.15 ns, so that the partitions' registers and the top's meet at
about 2.34 ns, and each accumulator SRAM's clock pin leads its capture
flops by at least 0.14 ns::

    top clocks: u_subband0 pin 1.082 ns, registers at 2.341 ns, view 1.013 to 1.438 ns
    top clocks: u_accumulator.g_bank\[0\].u_bank.u_macro pin 2.128 ns, capture from 2.310 ns

On sign-off's parasitics the SRAM clock pins lead their capture flops by
at least 0.099 ns at the slow corner and 0.059 ns at the fast one
(make clock-skew).

3 Routing and ECO
=================

Global routing ended with 13 tracks over the derated capacity (the
tightest spot at 108% near (979, 230) um, beside the west SRAM pair), and
detailed routing with no violation. The ECO stage, on OpenROAD's
extraction of the routed DEF with each corner's capacitance, read setup
+0.220 ns and hold +0.094 ns against the flow's constraints, above its
margins of 0.10 and 0.05 ns, so it changed nothing. Against sign-off's
constraints the same parasitics read the figures in the following
table.

=====  =========  ========
Mode   Setup, ns  Hold, ns
=====  =========  ========
func   +0.611     +0.091
shift  +7.734     +0.076
=====  =========  ========

The flow's constraints are the stricter of the two in function, because
they leave scan_en free and time the chain steps inside each tree at the
full clock.
