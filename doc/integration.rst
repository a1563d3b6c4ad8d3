.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=================================
Moissanite-ACQ integration notes
=================================

``acq_top`` is delivered as a hard block for the chip's top level. These
notes give what the chip team needs to place it, feed it and time it. The
ports and their behaviour are specified in the interface document.

1 Hand-off views
================

``make signoff`` builds every view from a clean checkout, and ``make
views-top`` writes them again from the routed top after its sign-off run.
The views are listed in the following table.

======================  ===========================================  ======================================
View                    File in build/handoff/                       Made by
======================  ===========================================  ======================================
GDS                     acq_top.gds                                  layout flow, with the partition merged
abstract                acq_top.lef                                  layout flow, from the routed top
timing model            acq_top_slow.lib, _typ.lib, _fast.lib        one corner per session
netlist                 acq_top.v                                    layout flow
parasitics              acq_top_CORNER.spef                          sign-off extraction
constraints             acq_top.func.sdc, acq_top.shift.sdc          committed in constraints/acq_top/
======================  ===========================================  ======================================

The partition ``acq_subband`` has the same set under build/views/, which
the top reads.

2 Placement and pins
====================

The block is a rectangle of 3,613.92 x 1,307.88 um. The west edge carries
both lanes (forwarded clock, reset and data of each), and the east edge
the tracking port and both links. Clocks, the core reset and the test
ports are on the south edge. The north edge has no pins.

The lane pins must be driven by the front end's own source-synchronous
drivers with equal routes for data and clock. The block's capture flops
sit at the pins, so the skew between a lane's data and clock is set
outside the block.

3 Power
=======

The block's grid ends on TopMetal1 with vertical straps 2.2 um wide at a
75.6 um pitch, VSS centred at 18.9 um and VDD at 56.7 um from the block's
origin. The chip's horizontal TopMetal2 straps at a 75.6 um pitch feed the
block at every crossing. TopMetal2 carries no signal of the block. The
block's share of the static drop is 1.0% at the top and 2.0% inside each
partition, of the 3% per rail allowed.

4 Timing
========

The block is constrained in two modes. In mode func, scan_mode and scan_en
are 0, core_clk runs at 116.622 MHz and both lane clocks at 38.874 MHz. In
mode shift, scan_mode and scan_en are 1 and scan_clk at 25 MHz clocks
every flop through the muxes at the three clock roots. The port budgets
are given in the specification, section 9. The lane inputs are timed
against the forwarded clock at the pin, on both edges.

The tracking latency is exactly 4 core_clk cycles from the crossing FIFO's
read. The tracking channels' inter-band calibration rests on it, and no
setting changes it.

5 Scan
======

The block has 8 chains from scan_in[i] to scan_out[i]. Each passes through
a segment of top flops and two chains of one partition. Lockup latches
join the segments of different clock domains. scan_out is defined in mode
shift only.
