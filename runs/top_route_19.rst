.. ===========================================================================
.. top_route_19.rst : top with spare cells and lane capture branches
.. ===========================================================================

============
top_route_19
============

1 Run
=====

The top was laid out from the floorplan with two changes. Spare clusters
are placed as in subband_route_6, 55 of them in the band, every row
location within 95.3 um of one. The lane clocks were reworked, since the
L5 capture flops saw their clock 0.709 ns after the data at the slow
corner in release 1.2, 0.091 ns inside the 0.8 ns window.

A timing session on release 1.2's routed top (the flow's parasitics,
slow corner) showed the cause in the lane region's placement and tree::

    l5 pin at (0, 188) um, mux at (24, 7) um
    u_clock_reset.u_l5_clock_mux.u_cell/X  (sg13g2_mux2_2)  0.367 ns, 5 loads, 0.071 pF
    clkbuf_2_0__f__00310_/X                 (sg13g2_buf_8)  0.181 ns, 1 load
    clkbuf_leaf_0__00310_/X                 (sg13g2_buf_16) 0.109 ns
    u_l5_capture.quadrature[3]/CLK          0.758 ns from the pin

The placer had put each lane's clock mux at the core's south edge, 180 um
below its pin and 130 um below the tree, and the tree reached the capture
flops through three levels whose buffers stand outside the lanes region.
The mux is now fixed on the row at its pin, and after the tree is built
the eight capture sinks of each lane (four flops, and the inverters of
the four falling-edge flops) are moved onto a buffer of their own on the
mux output, with a second buffer there taking the rest of the tree.

2 Result
========

The capture clock's arrival in the same kind of session is given in the
following table.

==========================================  =====================
Layout                                      L5 capture clock (ns)
==========================================  =====================
release 1.2                                 0.758
mux fixed at its pin                        0.679
mux at its pin and capture branch           0.478
==========================================  =====================

The ECO stage read setup +0.454 ns and hold +0.084 ns in func. This
layout was not signed off. Its metal-only ECO (eco_route_1) found 16
supply shorts on Metal1 across the four accumulator SRAMs: the mux was
fixed in the macro stage, before the rows were cut around the macros,
and the two rows holding a fixed cell were left whole, so their rails
crossed the SRAMs. top_route_20 fixes the muxes after the rows are cut.
