.. ===========================================================================
.. subband_place_2.rst : SRAM read flops held at the pin edge
.. ===========================================================================

=======================
subband_place_2
=======================

1 Cause
=======

In the first top placement the flops that capture the accumulator SRAMs'
read data stood 500 to 1,080 um from the macros, drawn toward the logic
that they feed, with up to 0.77 ns of buffers behind a clock-to-output
of 6.7 ns. The partition's banks happened to keep theirs within 19 um,
but nothing held them there.

2 Fix
=====

``flow/scripts/sram_capture.tcl`` now puts every flop whose data input is
an SRAM read pin into a region along the macro's pin edge, 34 um deep
with the keep-out included, before global placement at both levels. A
strip stops half way to a macro that faces it. The partition was placed
again with it.

3 Result
========

The figures before and after are given in the following table.

============================  ===============  ===============
Figure                        subband_place_1  subband_place_2
============================  ===============  ===============
WNS (ns)                      +0.802           +0.659
Hold (ns)                     -0.646           -0.619
Overflow (tracks / edges)     579 / 279        681 / 307
Read flops in strips          ..               192 in 3 strips
============================  ===============  ===============

The worst path is still in the phase multiplier, now into its sum
register, and has 0.66 ns to spare::

    u_product.u_phase_multiply.sum[32]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.97    7.31    0.66 (MET)

The check passed again. The partition views in ``build/views`` were
written from this placement, one corner a session. They rest on a placed
design with ideal clocks, so their clock-to-output times leave out the
tree and are estimates.
