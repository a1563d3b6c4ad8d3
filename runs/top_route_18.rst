.. ===========================================================================
.. top_route_18.rst : top against the partition of subband_route_5
.. ===========================================================================

============
top_route_18
============

1 Run
=====

The partition's views from subband_route_5 changed the top's Liberty
view of the partition, so ``make synth-top layout-top`` synthesized the
top again (18,058 cells by the synthesis log, 18,050 by sign-off's count,
against 17,997 in the release 1.1 build) and laid it out from the
floorplan with the settings of top_route_17. The ECO stage's rules now
scale the coupling column at the slow corner (commit e4507a9). The ECO
stage read, on the flow's and then on sign-off's constraints::

    setup         0.612      0.612
    hold          0.097      0.097
    mode func setup 0.704 hold 0.082

and found nothing to repair.

2 Sign-off
==========

Sign-off's size, placement, power, slack and routing groups passed, with
the figures recorded in ``runs/signoff.csv``::

    figures: synth_cells=18050 ... power_mw=95.587 period_ns=8.5747 setup_slack_ns=0.70522 hold_slack_ns=0.09731

A first run of those groups, started before the partition's whole
sign-off had run on the new GDS, read the partitions at their Liberty
power alone (17.5 mW for the block), and was run again once the
partition's run had passed. This layout's whole sign-off was not run;
the release build repeated it from a clean clone.
