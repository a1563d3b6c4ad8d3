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

4 Flow against sign-off
=======================

In the first pass the flow's routed timing read +0.82 ns at the partition
(sign-off +0.571 ns) and +0.45 ns at the top (sign-off +0.044 ns). On the
routed top of top_route_9 three causes were found, each by timing the
same layout with one input changed:

- The platform's parasitics script sets every cut layer to a tenth of
  the technology LEF's resistance (Via1 2 ohm against 20), and
  extraction takes the cuts from those layers. The routed nets then had a
  quarter of sign-off's resistance.
- Sign-off scales the wire capacitance of its one extraction by 1.12 at
  the slow corner and 0.88 at the fast one. The flow read nominal
  capacitance at both; on the top's worst register path this alone was
  0.27 ns.
- The flow's constraints did not carry sign-off's bound on the paths from
  the scan inputs to the scan data pins in function, which was the top's
  worst sign-off path (+0.044 ns), so the flow never repaired it.

The router's own extraction with the cuts mended still read the
partition's setup 0.125 ns below sign-off, so the ECO stage takes its
figures from OpenROAD's extraction with each corner's capacitance scaled.
The figures after the fix are given in the following table, from the
clean build of the release (ECO stage, ``runs/reports/eco.txt``) against
the whole sign-off runs of the same layouts.

===========  =====  ===========  ===========  ==========
Level        Mode   Figure       Flow (ns)    Sign-off
===========  =====  ===========  ===========  ==========
acq_subband  func   setup, slow  +0.501       +0.502
acq_subband  func   hold, fast   +0.065       +0.064
acq_subband  shift  setup, slow  +26.765      +26.769
acq_subband  shift  hold, fast   +0.065       +0.064
acq_top      func   setup, slow  +0.611       +0.606
acq_top      func   hold, fast   +0.091       +0.094
acq_top      shift  setup, slow  +7.734       +7.728
acq_top      shift  hold, fast   +0.076       +0.061
===========  =====  ===========  ===========  ==========

Every figure agrees within 15 ps. The largest difference, hold in shift at
the top, lies on a path from a scan input (scan_in[5] at sign-off), whose
input delay counts from a reference register that the constraints choose
over every corner loaded in the session. The flow's session loads two
corners, and sign-off's one.
