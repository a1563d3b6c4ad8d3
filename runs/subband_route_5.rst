.. ===========================================================================
.. subband_route_5.rst : ECO stage against the corridor coupling bound
.. ===========================================================================

===============
subband_route_5
===============

1 Cause
=======

The corridor coupling check with its bound from the field solution
(commit 9b56eb3, integration notes, section 1.1) failed on release 1.1's
partition in func at the slow corner, and passed everywhere else::

    func   slow   11832    110.7     0.839   -0.033    0.222   -0.255     0.297    0.318    0.096

The paths that fail run through the butterfly's and the product's twiddle
generators and multipliers, whose drivers carry long wires under the
corridor. The partition's layout is otherwise that of subband_route_4,
so only its ECO stage was changed; the settings' new comments restarted
the whole layout once, with the same result before the ECO stage (the
floorplan's stage inputs now leave comments out).

2 First try: capacitance added on every wire
============================================

The ECO repair was first given extraction rules with the bound per um
added to every Metal2 to Metal4 wire (1.20e-4, 1.04e-4 and 1.27e-4 pF/um,
with the ends spread over the mean piece), since the router's repair can
take rules but no capacitance by region. Over the whole partition that
read a setup of -1.639 ns (TNS -93.9 ns), and the repair made one round
for the limits and stopped short of its setup target (the router's lines
are in ``tools/logs/route_acq_subband.txt``). It added 33 cells and sized
49, and setup on the flow's extraction stayed at +0.839 ns.

The approach was dropped, because it charges the wires outside the
corridor too. While the rules were written, the stage's slow-corner rules
were found to scale a column that the extraction does not read in place
of the coupling column. Two extractions of the partition, each with one
column doubled, showed it (commit e4507a9).

3 Sizing on the bound
=====================

The stage now runs the coupling check on its own extraction, reads the
parasitics with the bound added at the slow corner, and sizes cells on
them to a setup margin of 0.35 ns (commit 4ccaa4c). From the stage's
record::

    corridor bound, func at slow: setup -0.034 ns, sized to 0.350 ns (margin 0.350 ns) in 40 cells
    corridor edits routed: overflow 21.0 edges 21 violations 0 setup 0.8503578491210937 hold 0.06502119445800782 tns 0.0
    mode func setup 0.839 hold 0.085

The 40 cells were sized up in place; placing them again and routing their
nets left no violation of detailed routing. The repair after it found
nothing to do.

4 Sign-off
==========

Sign-off's placement, parasitics, electrical, slack, antenna and routing
groups passed (setup +0.842 ns, hold +0.084 ns), and the coupling check on
that run passed in both modes at both corners::

    func   slow   11832    110.7     0.839    0.358    0.222    0.136     0.297    0.318    0.096
    func   fast   11832     87.0     3.033    2.895    0.059    2.836     0.084    0.095    0.022

After the figures were recorded again, the whole sign-off passed::

    SIGNOFF PASS acq_subband: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top was then synthesized again against the new views and laid out as
top_route_18.
