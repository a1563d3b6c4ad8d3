.. ===========================================================================
.. power_recovery.rst : power of release 2.2 against release 2.1
.. ===========================================================================

==============
power_recovery
==============

1 Measurement
=============

The tables were made by ``make power-measure`` in release 2.2's release
build (commit afa68bd, record release_2_2), with the same scripts and
rules as run record power_baseline, which holds release 2.1's figures.
The release runs acq_subband_lp and acq_top_lp give 15.514 mW a
partition and 74.606 mW for the block on the locked workload
at the typical corner. The whole tables are in
``runs/reports/rel22/power_table.txt`` and
``runs/reports/rel22/power_phases.txt``. Glitch power is not counted,
since sign-off's activity comes from a simulation without delays.

2 By class
==========

The power of each class at both levels is given in the following table,
in mW, before and after. The top's column is its own power, without the
partitions.

===========  ============  ============  ===========  ===========
Class        Partition     Partition     Top's own    Top's own
             release 2.1   release 2.2   release 2.1  release 2.2
===========  ============  ============  ===========  ===========
SRAM         9.818         6.036         1.525        1.524
registers    6.008         5.190         11.234       7.057
clock tree   1.983         1.608         4.056        2.790
clock gates  0.415         0.390         0.067        0.106
other logic  2.377         2.291         1.126        1.072
total        20.600        15.514        18.008       12.548
===========  ============  ============  ===========  ===========

The block falls from 100.409 to 74.606 mW (25.7%), against the goal of
85.0 mW and the aim of 82 mW. The partition falls 5.086 mW (24.7%),
against its goal of 17.0 mW and aim of 16.5 mW.

3 By lever
==========

Fused transform stages. The two banks fell from 8.885 to 5.103 mW a
partition (3.78 mW, 42.6%), against the plan's 3.8 mW. Each bank port
now makes 52,480 enabled accesses over the workload against 94,464. The
power table's column of needed accesses still counts release 2.1's
schedule for the banks, so it reads more than the enabled ones there;
the bank order check (``make bank-order``) holds the new schedule's
counts instead. The butterfly unit's registers stayed at 3.59 mW (3.56
mW before), since its 32 new result flops and the shift registers of the
pair schedule offset what the halved accesses saved in the read-data
flops.

Clock gates at the top. The peak finder fell from 2.580 to 0.234 mW, the
four relays from 2.671 to 0.441 mW and the sequencer from 0.931 to
0.612 mW, 4.90 mW together, against the 1.0 mW that the block's goal
needs from the top. The top's shared clock tree fell from 1.958 to
1.550 mW, since the gated branches stop with their gates.

Clock gate in the partition. The product unit fell from 3.410 to
2.369 mW (its registers from 1.721 to 0.883 mW), with one gate on its
datapath that is closed in 90.5% of the workload's cycles.

Memory enables and operands held steady. As planned, both recover
nothing at sign-off: every enabled access of release 2.1 was needed
(run record power_baseline), and sign-off counts no glitches.

4 By phase
==========

The power of each phase of the workload is given in the following table,
in mW (the partition as the mean of its four copies, the block with the
partitions counted in).

===============  ===========  ===========  ===========  ===========
Phase            Partition    Partition    Block        Block
                 release 2.1  release 2.2  release 2.1  release 2.2
===============  ===========  ===========  ===========  ===========
whole workload   20.487       15.410       99.958       74.189
K = 1 dwell      29.508       22.021       137.784      102.533
K = 2 dwell      16.902       12.742       85.197       62.836
K = 2 wait       7.030        5.463        44.042       31.520
===============  ===========  ===========  ===========  ===========

In the wait between K = 2 blocks the partition still draws 5.46 mW, of
which 3.42 mW in registers and 1.54 mW in its clock tree: the
multiplier's registers (1.02 mW), the banks' port registers and the
512x64's port registers are clocked in every cycle and load nothing. A
gate on the butterfly engine as a whole, which the clock-gate work
proposed (0.5 to 0.8 mW a partition), was not taken, because the goal
was met without it and its enable would need an early notice of the
engine's start.

5 Not checked
=============

Only the first wait between K = 2 blocks is a phase of its own. The
block's figure counts sign-off's run of u_subband0 four times; the four
copies differ by up to 1.2% in the phase runs.
