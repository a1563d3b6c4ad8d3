.. ===========================================================================
.. subband_route_6.rst : partition with spare cell clusters
.. ===========================================================================

===============
subband_route_6
===============

1 Run
=====

Release 1.3 adds spare cells at both levels. ``flow/scripts/spare_cells.tcl``
runs before the detailed placement. It lays a triangular grid of 170 um
over the core, moves each grid point to the nearest two-row site on the
rows with no fixed cell or hard blockage in it, and adds a cluster
wherever a row location is still farther than 100 um from one. Each
cluster holds the cells of the specification's list, fixed in place, with
four tie-low cells that hold every input at most eight to a cell. The
run log reads::

    spare cells: 29 clusters, 522 cells, farthest row location 96.5 um from a cluster

The detailed placement moved the cells around the clusters by 2.5 um on
average, as it did without them (2.5 um, subband_route_5), and the
placement check found no violation.

A first layout stopped in the ECO stage. The corridor coupling check
counted the 406 open outputs of the spare cells as drivers without
parasitics. The check, flat timing and the hand-off read-back now leave
out a driver that has no net. The floorplan check then failed on all 29
spare flip-flops, whose clock pins the script had left open, because it
tied only pins of signal use and the clock pin is of clock use. The script
now ties both, and the check passed.

2 Results
=========

The floorplan check and the ECO stage read the following.

======================================  ================  ===============
Figure                                  subband_route_5   subband_route_6
======================================  ================  ===============
Clusters, spare cells                   none              29, 522
Farthest row location from a cluster    ..                98.4 um
Utilization of the placed design        54.9%             56.3% (54.9% without spares)
Cells sized against the corridor bound  40                112
Setup, sign-off (slow)                  +0.842 ns         +0.901 ns
Hold, sign-off (fast)                   +0.084 ns         +0.073 ns
======================================  ================  ===============

The floorplan check fails on a floorplan without spare cells. On the
placed partition of the release 1.2 build it read::

    ok   utilization: 54.9% of the core beside the macros
    FAIL spares: no spare cells (spare_*) in the placed design
    check_floorplan acq_subband: FAIL (1)

The corridor bound read setup -0.287 ns before the ECO stage's sizing and
+0.312 ns after it, against the 0.35 ns the stage aims at. Sign-off's
whole run on this layout passed (30 checks) after its record was renewed
for the new cell area (259,260 um2 against 252,490 um2).
