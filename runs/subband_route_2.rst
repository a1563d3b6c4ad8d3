.. ===========================================================================
.. subband_route_2.rst : partition routed to GDS and signed off
.. ===========================================================================

===============
subband_route_2
===============

1 Run
=====

``make layout-subband views-subband`` took the partition from the
floorplan to GDS with the layer adjustments of subband_route_1 lowered
on Metal2 and Metal3, and wrote its abstract, its three timing views,
the final netlist, DEF and GDS into ``build/views``. Each timing view was
written in a session with its corner alone, from
``constraints/acq_subband/views.sdc``. The figures by stage are given in
the following table. Hold is read at the fast corner with the 0.1 ns
margin of the repair already spent.

===============  ======  ===  ======  ========  ===  ==========
Stage            WNS     TNS  Hold    Overflow  DRC  Area (um2)
===============  ======  ===  ======  ========  ===  ==========
placement        +0.916  0    -0.612  ..        ..   239,481
clock tree       +0.794  0    +0.100  ..        ..   253,245
global route     +0.601  0    +0.100  1 / 1     ..   254,107
detailed route   +0.82   0    +0.08   ..        0    254,139
sign-off         +0.571  0    +0.071  ..        0    254,140
===============  ======  ===  ======  ========  ===  ==========

The tree has 653 buffers. The tree builder gives 1,324 to 1,565 ps of
insertion and 241 ps of skew. After the repair, the register clock pins
lie between 1.521 and 1.643 ns at the slow corner (mean 1.585 ns), and
each SRAM clock pin arrives 0.13 to 0.18 ns ahead of the flops that
capture its read data::

    registers 1767  latency 1.521 to 1.643 ns  mean 1.585  spread 0.122
    u_butterfly.banks\[1\].u_bank.u_macro            A_CLK 1.390 ns  capture 1.572 to 1.629  early
    u_product.u_spectrum.u_macro                     A_CLK 1.421 ns  capture 1.560 to 1.637  early
    SRAM clocks later than a capture flop: 0

The insertion is about 0.4 ns below the 2.0 ns that the plan aims at.
The top is balanced to the latency of the partition's views, which carry
this tree.

Detailed routing ended with no violation after its repair rounds, and
the stock antenna check after routing found none. Global routing had
left one net over the antenna ratio after 11 diodes.

2 Scan chain ends
=================

The chains of subband_place_4 ended on flops without a reset, so
scan_out was unknown after reset in function. The stitcher now ends each
chain on a flop with a reset, and a chain that has none takes the
nearest one from another chain. Each chain now ends on a configuration
or control register::

    chain 0 length 441 lockups 0 first u_product.u_twiddle.exchange_r$_DFF_P_ last u_product.twiddle_bin\[4\]$_DFFE_PN0P_ blocks {}
    chain 3 length 443 lockups 0 first u_product.u_code_multiply.sum\[3\]$_DFF_P_ last u_config.product_shift\[4\]$_DFFE_PN0P_ blocks {}

The scan flush of the final netlist passed on all four chains. A
four-state run of the final netlist alone, with every input held low
and scan_en low, showed scan_out known from reset through 200 cycles.
The check of the whole chip through the top was not run, because the top
is not routed yet.

3 Sign-off
==========

The first whole sign-off run failed the bench, and with it coverage,
mutants, gate simulation, power and drop, because the bench (the top's)
instantiates the analysis bank's 512x32, which the partition's
configuration did not list::

    error run: the bench does not build: %Error-MODMISSING: rtl/common/sram_1p_512x32.sv:18:5: Cannot find file containing module: 'RM_IHPSG13_1P_512x32_c2_bm_bist'

Structure also failed on scan_mode, which nothing in the partition
reads, because the top holds the partition's reset in shift. The
configuration now lists the 512x32 as a macro for the bench and allows
scan_mode as an unread input, each with its reason. Every other check
passed at once, so every pending row of the partition was removed.

In the second whole run 27 checks passed and only mutants failed, on
its control item::

    fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent, 1 set aside)

The survivors lay in the handshakes of ``sb_control`` and ``sb_config``.
With the two tests since added to the bench (peaks, queue), the third
run caught 14 of 20 control mutants, exactly the bar of 70%, and 26 of
30 over all modules. The row that the second run had needed in
``signoff/pending`` was then removed. The second run wrote
``runs/signoff.csv``, and the third matched it. A fourth whole run,
on the layout built again from the committed files, passed every check
with the same figures. The main figures are
given in the following table.

==================================  ==========================
Figure                              Value
==================================  ==========================
Setup slack, slow (ns)              +0.571
Hold slack, fast (ns)               +0.071
Clock latency, slow / typ / fast    1.541 / 0.983 / 0.674 ns
Clock skew (ns)                     0.150
Port skew (ns)                      0.063
Clock slew at typical (ps)          50.8
Cell area (um2)                     254,139
Utilization with the SRAMs          79.1%
Wire length (um)                    785,706
Power (mW)                          20.39
==================================  ==========================

No ECO was needed, since the layout checks found nothing to mend. The
DRC deck ran without its density rules, and LVS took the SRAMs as black
boxes.
