.. ===========================================================================
.. fr_subband_1.rst : first full pass of the full-rate partition
.. ===========================================================================

============
fr_subband_1
============

1 Run
=====

The full-rate partition (commit c34ace6) was synthesized, placed, routed
and signed off whole with ``signoff/acq_subband_fr.toml``, in the build
folder of this session. The first synthesis gave 15,044 cells with 1,529
registers (15,047 by the synthesis log), against 13,812 for the half-rate
partition and the estimate of 15,000. The cells take 226,989 um2 with
scan flops, 0.3% less than the half-rate partition's 227,762 um2, so the
floorplan of twenty strap pitches stayed the nearest to 2 : 1
(specification, section 7.1). The partition's floorplan kept 1,497.00 x
604.80 um at 51.6%.

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, read +0.92 ns of setup, well inside 5% of the period, so no
RTL path was changed for placement. The flow's stages read:

==================  =========  ===========
Stage               WNS (ns)   TNS (ns)
==================  =========  ===========
placement           +0.92      0
clock tree          +0.63      0
global route        +0.48      0
routed, ECO stage   +1.133     0
==================  =========  ===========

2 First whole sign-off
======================

The whole run gave::

    SIGNOFF FAIL acq_subband_fr (not signed off): 29 passed; failed: record;
        not applicable: frozen, rebuilt, levels, faults
    figures: bench_hyp_cycles=10296 ... synth_cells=15044 die_area_um2=9.0539e+05
        power_mw=20.492 setup_slack_ns=1.1336 hold_slack_ns=0.097805

Every check passed but the record, which had no row for the new
configuration yet. The figures were then recorded with ``--only
size,placement,power,slack,routing,constrained,exceptions,bench
--record``. Coverage reached 98.3% of lines and 99.1% of branches by the
design's own bench; the mutant group passed with 26 of 30 and 15 of 20
caught (section 4).

3 Corridor coupling
===================

The project's corridor coupling bound failed on this layout::

    mode   corner   nets  largest  setup    setup   clock   setup    hold    hold   hold
                            added  without  with    rise    bound    without with   bound
    func   slow    12411   88.4    1.133    0.094   0.198   -0.104   0.300   0.299  0.072

The worst path runs from the twiddle table's register through the
butterfly's 17 x 16 multiply (7.75 ns of cells), and the full-rate
multipliers stand in the strip under the top's corridor, where the bound
adds its capacitance to every net. The ECO stage had sized 27 cells
against the bound, from -0.206 to +0.129 ns before the clock's rise, and
could not reach its margin of 0.35 ns.

Three changes were tried, in this order:

1. The multiply split into byte products in the RTL (the high and low
   byte of each factor, summed with the parts). Synthesis used the time
   that this freed to build smaller logic of the same depth: the latest
   path was again a multiply at +0.15 ns of estimated slack, with 890 more
   cells. The change was withdrawn.
2. Synthesis times the partition's late paths 12% longer (derate 1.22 in
   place of 1.10), for 15,247 cells and 228,627 um2 (the partition grew
   one row, to 608.58 um). The bound before the ECO stage's sizing rose
   from -0.206 to -0.090 ns.
3. The ECO stage sizes to 0.50 ns in place of 0.35 ns, because the
   capture clock's rise under the corridor is 0.31 ns on this layout
   (0.22 ns in release 1.1).

On the layout with both, the bound read setup +0.251 ns at the slow
corner, but hold -0.019 ns at the fast corner on a scan hop
(u_butterfly.u_multiply.real_imag[20], SCD), with 0.071 ns of hold and a
clock rise of 0.089 ns. The ECO stage's hold margin went from 0.05 to
0.10 ns (133 hold cells), which brought the flow's fast-corner hold to
0.098 ns. The figures of the layout that followed are in section 5.

The floorplan check also failed on the taller partition: a row location
at (2.4, 274.1) um lay 101.2 um from the nearest spare cluster, because
the spare cell script sampled every third row while the check reads
every row. The script now samples every row (30 clusters, 98.1 um).

4 Mutants
=========

The partition's mutant group passed its bars with eight survivors: three
in the configuration port (entry kind, head address, head data), two on
abort paths (the read-out count and a pending forward transform), two on
the configuration port's ready, and lag_valid without reset. The
partition bench gained the runs capture_end, config and reset and a
queue check after an abort (``tests/subband/README.rst``), each seen to
fail on a hand-made copy of its mutant. A mutant run of the committed
configuration with them (``--only coverage,mutants``) caught all 30 and
all 20 mutants drawn, with no survivor.

5 Layout after the changes (fr_subband_2)
=========================================

The partition was laid out again at commit 3991d1c with the changes of
section 3 and the spare cells on every row. Its whole sign-off run
passed::

    SIGNOFF PASS acq_subband_fr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_hyp_cycles=10296 ... synth_cells=15244 die_area_um2=9.1104e+05
        power_mw=20.489 setup_slack_ns=1.046 hold_slack_ns=0.097599

Its mutant group, run before the runs of section 4 were listed, caught
27 of 30 and 16 of 20 (90% and 80%), coverage reached 98.3% of lines and 99.1% of branches,
and static IR drop was 0.058%. The corridor coupling bound, on this
layout's sign-off extraction with the top of fr_top_2, passes.

==================================  ===============  ===============
Figure                              fr_subband_1     fr_subband_2
==================================  ===============  ===============
Cells (sign-off count)              15,044           15,244
Outline                             1,497.00 x       1,497.00 x
                                    604.80 um        608.58 um
Spare clusters, farthest location   29, 98.4 um      30, 98.1 um
Setup, sign-off (slow)              +1.134 ns        +1.046 ns
Hold, sign-off (fast)               +0.098 ns        +0.098 ns
Corridor bound, setup (slow)        -0.104 ns        +0.251 ns
Corridor bound, hold (fast)         +0.016 ns        +0.040 ns
Whole sign-off                      FAIL (record)    PASS, 30 passed
==================================  ===============  ===============

The first layout's fast-corner hold bound (+0.016 ns) is from its own
coupling run; the -0.019 ns of section 3 belongs to the intermediate
layout with the first two changes. The first and the last layout's
placed utilizations are 56.4% and 56.1% with spare cells.
