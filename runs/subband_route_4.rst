.. ===========================================================================
.. subband_route_4.rst : two-row partition routed, port diodes, sign-off
.. ===========================================================================

===============
subband_route_4
===============

1 First route
=============

``make layout-subband`` placed the partition again with the settings of
subband_place_8 and took it to GDS. Global routing left 2 tracks over
the derated capacity. After the first passes of detailed routing the
antenna check found 26 violations, which jumpers and one diode cleared,
and detailed routing ended with no violation::

    [INFO GRT-0012] Found 26 antenna violations.
    [INFO ANT-0002] Found 0 net violations.

The first run stopped in the ECO stage on a variable that was not set
(``FILL_CELLS``). The second run gave the same layout and finished. The
ECO stage read setup +0.977 ns and hold +0.043 ns on the flow's
constraints. The hold figure is below the stage's margin of 0.05 ns, but
its repair added nothing. The partition's views were then written from this layout,
and the top was routed against them as top_route_11.

2 Port diodes
=============

top_route_11 broke the Metal4 antenna rule on three inputs of the north
row, and the top's diodes beside the partition pins did not clear them.
A diode (sg13g2_antennanp) now stands beside each input port of the
partition, placed before global routing::

    port diodes: 87

This run also builds the tree under the clock-path transition limit
(specification, section 9.1). The tree has 6 levels and 267 buffers,
against 5 levels and 342 buffers in the first route::

    [INFO CTS-0017]     Max level of the clock tree: 6.

Global routing left 9 tracks over the derated capacity on 7 gcell edges.
The antenna check found 41 violations after the first passes of detailed
routing, which jumpers cleared, and detailed routing ended with no
violation. The ECO stage found nothing to repair.

3 Sign-off
==========

The whole sign-off of this layout passed every check but ``record``,
which compares the figures with those recorded in ``runs/signoff.csv``.
The recorded figures were still those of subband_route_3::

    FAIL  record       12 of 17 items passed, 0 s
            fail cell_area_um2: 2.5236e+05, recorded as 2.5825e+05 (within 5.17e+03)
            fail setup_slack_ns: 0.84185, recorded as 0.50165 (within 0.171)
    SIGNOFF FAIL acq_subband (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A shorter sign-off run then timed the same layout again and wrote its
figures there::

    N/A   record       9 figures were written to runs/signoff.csv, not compared

Sign-off's slacks on the same layout are given in the following table.

=====  ================  ===============
Mode   Setup, slow (ns)  Hold, fast (ns)
=====  ================  ===============
func   +0.842            +0.084
shift  +27.269           +0.084
=====  ================  ===============

4 Result
========

The figures by stage are given in the following table. Setup is at the
slow corner and hold at the fast one.

==================  ======  ===  ======  ========  ===  =========
Stage               WNS     TNS  Hold    Overflow  DRC  Cell area
==================  ======  ===  ======  ========  ===  =========
ECO, first route    +0.977  0    +0.043  ..        0    253,470
global route        +0.383  0    +0.101  9 / 7     ..   252,356
ECO (routed)        +0.839  0    +0.076  ..        0    252,356
sign-off            +0.842  0    +0.084  ..        0    252,356
==================  ======  ===  ======  ========  ===  =========

On sign-off's constraints the ECO stage read +0.839 ns and +0.084 ns in
function and +27.268 ns and +0.085 ns in shift, within 3 ps of sign-off.

5 Unchecked
===========

No whole sign-off of the partition was run after the figures were
recorded, and the top's sign-off of top_route_15 failed on that. The
release build rebuilt this layout and signed it off (SIGNOFF PASS, 30
passed). Sign-off did not
check metal density.

The flow's static analysis of the final grid read a worst drop of
4.65% on VDD and 2.57% on VSS at the slow corner. Sign-off's check
passed with 0.074%, with ideal supplies at the 160 points of its power
sources. The two figures are not taken from the same supply points, and
the difference has not been examined.

The flow's global route gave Metal3 118,657 derated tracks, against
102,788 in the trial route of subband_place_8, while both logs print the
same Metal3 adjustment of 15%. From the logs, the derate outside the
corridor does not seem to reach the flow's global route. This has not
been examined.
