.. ===========================================================================
.. mend_top_1.rst : layouts of the mended top before the release build
.. ===========================================================================

==========
mend_top_1
==========

1 Runs
======

The top's RTL mends of the tracking strobes at a lane reset, the
dwell-end count at a STOP and the block placement with DWELL_K above 1
change only the top. In a new working build the partition was built
again from release 2.2's RTL and flow, and came out equal to release
2.2's: 15,247 cells, sign-off setup +1.319 ns, hold +0.154 ns and 15.514
mW, SIGNOFF PASS acq_subband_lp with 30 checks passed. The top was then
synthesized against that partition's views and laid out three times, as
given in the following table (slacks in ns at the ECO stage, against
sign-off's constraints, setup at the slow corner and hold at the fast).

======  ======================================  ===========  ================  ====================
Layout  RTL and flow                            Router       Setup / hold      Result
======  ======================================  ===========  ================  ====================
1       mends without the guard of the cycle    467 left     ..                route not closed
        after START, 18,267 cells
2       final RTL, 18,212 cells                 0 left, 42 s +0.491 / +0.077   SPEF not readable
3       final RTL, slew buffer names mended     0 left       +0.491 / +0.077   sign-off passes
======  ======================================  ===========  ================  ====================

2 First layout
==============

The detailed router stopped after 5 rounds with 467 violations, all on
TopMetal1 (355 shorts, 103 spacing, 9 patches), over u_subband0 between
x = 27 and 75 um, on the buses of the relay of u_subband2 and their
repair buffers, which climb over the south-west partition in the
corridor to the north-west partition's pins::

    [WARNING DRT-9910] 467 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (589 to 599 in 16 passes).

Global routing had left 72 to 143 tracks of overflow after each
incremental pass, as release 2.2's layouts did, with Metal2 and Metal4
the crowded layers and TopMetal1 at 26% use. The final report then
stopped at extraction (99 faults of the layout). The cause on TopMetal1
was not found. The layout was not pursued, because the schedule bench
had meanwhile found that this RTL moved the first block of a K > 1
dwell that follows another dwell one period late, and the RTL was
changed. The next synthesis of the final RTL routed clean in 42 s, so the
top's corridor routing can fail on a small change of the netlist, a
weakness that the release build's own layout would show.

3 Second layout
===============

The layout routed clean and its ECO stage found nothing to repair.
Sign-off stopped in every timing check at the SPEF::

    [ERROR STA-1670] .../parasitics/slow_1p08V_125C.spef line 22284, syntax error

The line is the name of a buffer that the tree script had put beside the
settings clock gate ``u_cmd_decoder.g_wide_gate[1].u_gate.u_cell``,
whose gated net slewed over the target and whose cell can't be sized.
The buffer's name was made from the gate's instance name, and kept its
escapes with the brackets turned to underscores, which the extraction
wrote as escaped underscores. Release 2.2 had no such buffer beside a
generated instance. The script now drops the escapes and maps the
brackets to underscores.

4 Third layout
==============

The top was laid out again from the tree stage with the mended names.
The ECO stage again found nothing to repair (func setup +0.491 ns, hold
+0.077 ns). Its sign-off run passed every check but the record, whose
figures were those of release 2.2's top::

    SIGNOFF FAIL acq_top_lp (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    figures: ... synth_cells=18204 ... power_mw=74.78 period_ns=8.5747 setup_slack_ns=0.47486 hold_slack_ns=0.076905

The figures were then recorded from this layout (``--only
size,placement,power,slack,routing,constrained,exceptions,bench
--record``). Against release 2.2's release build the top has 18,204
cells (18,218), setup +0.475 ns (+0.343), hold +0.077 ns (+0.069) and
74.78 mW for the block (74.606).
