.. ===========================================================================
.. top_route_9.rst : top laid out again after the scan reset fix
.. ===========================================================================

===========
top_route_9
===========

1 Cause
=======

The scan flush of the routed top_route_8 failed on all eight chains. The
output of every chain became known after 232 zeros and a single one never
came out. The register that drives the four partitions' reset is a scan
flop at position 231 of chain 6, and its shifted zeros held all four
partitions in reset, although scan_mode must hold every reset inactive in
shift. scan_mode is now ORed onto that register's output (RTL commit
2a697a4), as in the reset synchronizers. The flush bench also started its
clock low, which left the lane flops at the head of chains 0 and 1 without
a falling edge in the first shift cycle; its clock now starts high.

2 Run
=====

The top was synthesized again (18,340 cells) and taken from the floorplan
to GDS with ``make layout-top NUM_CORES=8`` against the views of
subband_route_2, in about 75 seconds. The first whole sign-off run then
failed one item::

    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3887 ns (at most 1.2),
    u_l1_capture.quadrature[3]$_DFF_NP0_/CLK at 1.601, mean 2.99

The lane capture flops sit on the forwarded clocks' short trees by design
(specification, section 9), which carry scan_clk in mode shift. They are
now listed as registers clocked apart for pin timing, with that reason.
The second run also recorded the figures, and the third found that the
partition's own pass no longer covered the changed clock_reset.sv, which
its bench reads, so the partition was signed off again.

3 Result
========

The figures before and after are given in the following table.

=====================================  ================  ================
Figure                                 top_route_8       top_route_9
=====================================  ================  ================
Setup, func, slow (sign-off)           +0.189 ns         +0.044 ns
Hold, fast (sign-off)                  +0.060 ns         +0.063 ns
Setup, shift, slow                     +7.694 ns         +7.271 ns
Die                                    3,613.92 x        3,613.92 x
                                       1,311.66 um       1,307.88 um
Cell area, routed                      430,833 um2       435,177 um2
Router violations, DRC                 0, 0              0, 0
IR drop                                0.11%             0.12%
Flat setup / hold (own script)         +0.188 / +0.033   +0.005 / +0.055
core_clk skew / insertion, all levels  0.300 / 2.599 ns  0.261 / 2.702 ns
Scan flush, 8 chains                   fail              pass (1,382 to
                                                         1,385 flops)
=====================================  ================  ================

Setup at sign-off fell from +0.189 to +0.044 ns, on the analysis bank's
products as before; the flow's own report read +0.45 ns at the end of
routing. Flat timing over the hierarchy reads +0.005 ns at the slow
corner, which is met but leaves no margin.

4 Unchecked
===========

Density rules were not run. The partitions' insertion in the top's own
clock figures is read from their slow timing view; the flat script reads
it from their parasitics.
