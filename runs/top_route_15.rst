.. ===========================================================================
.. top_route_15.rst : tracking relays clear of the SRAM capture strips
.. ===========================================================================

============
top_route_15
============

1 Cause
=======

The whole sign-off of top_route_14 failed its placement group::

    FAIL  placement    2 of 3 items passed, 94 s
            fail legal: check_placement: region placement (18): rebuffer4394, rebuffer4395 and 16 more

Sign-off's placement check named twelve read flops of the accumulator's
banks 1 and 2 (``u_accumulator.g_bank[1].u_bank.rdata`` and
``u_accumulator.g_bank[2].u_bank.rdata``) and six buffers::

    [WARNING DPL-0008] Region placement check failed (18).

The tracking relay regions overlapped the capture strips of those two
SRAMs, which span y = 195.1 to 229.1 um over bank 1 (x = 588.0 to
1004.6 um) and bank 2 (x = 2004.5 to 2421.1 um). track_west (x = 963.0 to
1043.0 um) and track_east (x = 1966.1 to 2046.1 um) reached from
y = 191.5 to 251.5 um. A cell inside two regions is illegal for the one that it
does not belong to, and rebuffer4394, at (1000.3, 215.5) um, stood in
both. That sign-off run did not finish. Its log ends after the gate-level
simulation, with no lines for mutants, DRC, goals and record and no
verdict.

2 Fix
=====

``flow/scripts/top_regions.tcl`` places the tracking relays between the
capture strips and the north row's relays::

    regions: track_west    34 cells in x   963.0 to  1043.0 um, y  231.5 to  271.5 um
    regions: track_east    34 cells in x  1966.1 to  2046.1 um, y  231.5 to  271.5 um

The floorplan check now fails when two placement regions overlap.

3 Result
========

Global routing left 12 tracks over the derated capacity on 10 gcell
edges, and detailed routing ended with no router or antenna violation.
The whole sign-off, run to record its figures, passed all the groups
that it ran on this level, placement included. It failed only
``levels``, because the partition's last whole sign-off
(subband_route_4) failed on ``record``::

    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL acq_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

The figures before and after are given in the following table. The ECO
figures are on the flow's constraints, and the sign-off figures are the
worst over both modes.

==============================  ============  ============
Figure                          top_route_14  top_route_15
==============================  ============  ============
Placement check                 18 illegal    pass
Overflow (tracks / edges)       16 / 16       12 / 10
Router violations               0             0
ECO setup (ns)                  +0.343        +0.539
ECO hold (ns)                   +0.070        +0.060
ECO slew violations             0             16
Sign-off setup (ns)             +0.505        +0.866
Sign-off hold (ns)              +0.070        +0.057
Cell area (um2)                 ..            436,933
==============================  ============  ============

The sign-off figures of top_route_14 come from a run of its slack and
electrical groups alone. Sign-off's slacks of top_route_15 by mode are
given in the following table.

=====  ================  ===============
Mode   Setup, slow (ns)  Hold, fast (ns)
=====  ================  ===============
func   +0.866            +0.060
shift  +8.039            +0.057
=====  ================  ===============

4 Failed and unchecked
======================

The top is not signed off until the partition's whole sign-off passes
against its recorded figures.

This layout breaks the clock-path transition limit. The tree builder
reported the clock pin of ``u_accumulator.g_bank[0].u_bank.u_macro`` at
453.5 ps on the routed wires, against a limit of 300 ps, and could not
repair it. The ECO stage counted 16 slew violations and repaired none,
while sign-off's electrical group passed. ``make clock-slew`` failed on
it (0.414 ns at that pin), and ``make lane-skew`` failed with the L5 lane
data 0.865 ns behind its clock. Both are taken up in top_route_16.

Sign-off did not check metal density.
