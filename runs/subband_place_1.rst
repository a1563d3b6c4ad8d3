.. ===========================================================================
.. subband_place_1.rst : first placement of the partition
.. ===========================================================================

=======================
subband_place_1
=======================

1 Run
=====

The first synthesized partition netlist (13,916 cells, 1,591 flops) was
taken through floorplan, SRAM placement, pins, power grid, scan swap,
global placement, scan stitch and detailed placement with ``make
place-subband`` on 4 threads. The whole placement took about 30 s.

2 Floorplan
===========

The outline follows from the measured cell area, with every flop counted
as its scan twin. The figures are given in the following table.

=================================  ==========================
Figure                             Value
=================================  ==========================
Cell area at the floorplan         218,352 um2 (scan twins)
SRAM area                          451,403 um2
Die                                892.20 x 990.36 um
Core                               887.04 x 982.80 um
Utilization at the floorplan       51.9% (target 52%)
Utilization after placement        55.0%
Butterfly band height              154.45 um
South region height                173.88 um
Channels beside the 512x64         53.76 and 53.96 um
=================================  ==========================

The partition is 990 um tall, not the 1,210 um that the plan estimated,
because the synthesized cells average 14 um2 against the 20 um2 assumed.

3 Timing and routability
========================

Setup has 0.80 ns to spare at the slow corner. The worst path is the
phase multiplier of the product unit, from the twiddle register into
``u_product.u_phase_multiply.product_a``:

::

    u_product.u_phase_multiply.product_a[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.98    7.18    0.80 (MET)
    u_product.u_phase_multiply.product_a[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.95    7.11    0.84 (MET)
    u_butterfly.banks[1].u_bank.b_rdata[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.00    7.00    0.99 (MET)

Hold misses by up to 0.65 ns, all into the data inputs of the 2P banks,
whose hold requirement is 0.39 ns. It is left to the hold repair after
the clock tree. A trial global route left 579 tracks over the derated
capacity on 279 gcell edges, all within the raw tracks. The tightest spot
is the west channel beside the lower bank, at 103% of what detailed
routing can fill.

4 Checks
========

``make check-floorplan-subband`` passed on this placement: utilization,
keep-outs, pin side, SRAM orientations, 12 straps of each supply on the
75.6 um grid, 4 chains of 397 to 398 flops and a scan_en tree of at most
8 loads a net.

The check was also seen to fail on bad inputs. With the settings of
``tests/cases/check_floorplan/acq_subband_bad.mk`` in place of the
partition's own it failed on the routing layer and the chain count::

    make check-floorplan-subband LAYOUT_SETTINGS_acq_subband=tests/cases/check_floorplan/acq_subband_bad.mk
    FAIL layers: MAX_ROUTING_LAYER is TopMetal1, the target is Metal5
    FAIL settings: SCAN_CHAINS is 3, the target is 4

On a copy of the placed DEF with the 512x64 turned to FS by sed, it
failed on the orientation rule alone (``FAIL orientation: 512x64 at R0``).
That copy was made in the build folder and is not kept.
