.. ===========================================================================
.. power_baseline.rst : power of release 2.1 by unit, class and phase
.. ===========================================================================

==============
power_baseline
==============

1 Measurement
=============

Release 2.1's power was broken down from the release build of commit
bd24610, whose sign-off runs
acq_subband_fr and acq_top_fr give 20.600 mW a partition and 100.409 mW
for the block on the locked workload at the typical corner. The RTL of
main before release 2.2's changes equals that build's. The tables were made
in that build's clone by

::

    make power-table power-phases \
        POWER_RUN_SUBBAND=build/signoff/acq_subband_fr \
        POWER_RUN_TOP=build/signoff/acq_top_fr

and are kept whole in ``runs/reports/power_baseline``.

``scripts/power_table.py`` reads each run's instance power, final
netlist, cell libraries and clock constraints. Every instance is counted
once, and the script fails unless the instances add up to sign-off's
power_mw within 0.1%. Both levels add up exactly (+0.0000% and
-0.0000%), with each partition instance of the top counted at its own
run's 20.600 mW. The classes follow from the Liberty cell and from the
clock nets:

- SRAM: the kit's macros;
- registers: cells with a flip-flop or latch group (the top's scan
  lock-up latches included);
- clock gates: cells with a clock_gating_integrated_cell attribute;
- clock tree: combinational cells on a clock net, where clock nets are
  traced from the ports of the clocks in sign-off's mode constraints
  through combinational cells and clock gates up to the clock pins of
  registers, macros and partitions;
- other logic: everything else.

The unit is the first level of the flat instance name. Synthesis keeps
hierarchical names on registers and macros only, so an unnamed logic
cell takes the unit that most of its loads belong to, and then that of
its drivers. A clock-tree cell or clock gate takes the unit of its sinks
where they all lie in one unit, and is counted under "clock tree
(shared)" otherwise. Fill, spare and tie cells carry 0 W.

The script was seen to fail on three copies of the partition's run: with
one bank's power cut by 5% (``the instances add up to 20.378 mW,
sign-off gives 20.600 mW (-1.078%, limit 0.1%)``), with instances.tsv
cut to 30,000 lines (``6024 instances of the netlist have no power``)
and without instances.tsv.

The workload was then run again on the final netlists of both levels
(``+test=workload`` of the locked bench, kit cell models, four states,
no delays), once for each phase, with the simulator writing the
switching activity of every net from the phase's start and the run
ending at its end. The phases' times come from a run of the RTL with a
probe bound into each partition (``tests/power/power_phase_probe.sv``).
The netlist runs started and ended every dwell in the same cycles as
the RTL run (START in cycles 3,124 and 68,619, dwell ends in 65,527 and
200,431), and the whole run ended at 1,720,231.629 ns, sign-off's
workload_ns. Each window's activity was set on every pin of each net
and timed in OpenSTA with sign-off's typical libraries, its typical
parasitics and its port loads and drivers (``power/ports.sdc``). A
partition's figure is the mean of the four instances. Each gate-level
run took 4 to 7 minutes on one thread, and its activity file is about
6 MB.

The phases are listed in the following table. The wait is the first
one of the K = 2 dwell, from the last lag word of its first block to the
capture of the second block.

=======  ============================================  =============
Phase    Window                                        core_clk
                                                       cycles
=======  ============================================  =============
whole    the whole run                                 200,634
k1       K = 1 dwell, START to its dwell-end report    62,402
k2       K = 2 dwell, START to its dwell-end report    131,812
k2_wait  first wait between blocks of the K = 2 dwell  17,344
=======  ============================================  =============

The whole-workload run agrees with sign-off as the following table
shows. Sign-off's partition figure matches the activity of u_subband0
alone, while the four instances differ by up to 1.2%, so the block's
figure counts about 0.45 mW more than the mean of the four partitions.

===========================================  ==========  ==========
Figure                                       mW          vs sign-off
===========================================  ==========  ==========
acq_top's own, whole run                     18.008      -0.000%
acq_subband, u_subband0 alone                20.600      -0.004%
acq_subband, mean of u_subband0 to 3         20.487      -0.55%
acq_subband, mean, with mode.sdc's clocks    21.473      +4.2%
===========================================  ==========  ==========

The last row adds the clock constraints to the port constraints. The
clocks' slews raise the internal power of the registers behind the
SRAM outputs (the 64 read-data flops of the 512x64 rise from 4.2 to
11.0 uW each), so the phases are measured without them, as sign-off's
power is.

2 Power by unit and class
=========================

The partition's power at sign-off is broken down in the following table
(mW).

===================  =====  =========  ==========  ===========  ===========  ======
Unit                 SRAM   registers  clock tree  clock gates  other logic  Total
===================  =====  =========  ==========  ===========  ===========  ======
u_butterfly          8.885  3.563      0.416       0.199        2.030        15.093
u_product            0.933  1.721      0.304       0.123        0.329        3.410
clock tree (shared)  ..     ..         1.215       ..           ..           1.215
acq_subband (pins)   ..     0.466      0.049       0.002        0.014        0.531
u_config             ..     0.223      ..          0.068        0.002        0.293
u_control            ..     0.034      ..          0.019        ..           0.053
u_capture            ..     0.001      ..          0.004        ..           0.005
total                9.818  6.008      1.983       0.415        2.377        20.600
===================  =====  =========  ==========  ===========  ===========  ======

The top's own power is broken down in the following table (mW). The
four partitions add 82.401 mW.

===================  =====  =========  ==========  ===========  ===========  ======
Unit                 SRAM   registers  clock tree  clock gates  other logic  Total
===================  =====  =========  ==========  ===========  ===========  ======
u_analysis_bank      ..     2.481      0.383       0.032        0.255        3.151
g_relay (4 relays)   ..     2.168      0.479       ..           0.023        2.671
u_accumulator        1.525  0.837      0.087       0.010        0.155        2.614
u_peak_finder        ..     2.180      0.371       ..           0.029        2.580
clock tree (shared)  ..     ..         1.958       ..           ..           1.958
u_sequencer          ..     0.875      0.049       ..           0.007        0.931
u_carrier_nco        ..     0.602      0.089       ..           0.119        0.810
u_track_path         ..     0.481      0.055       ..           0.168        0.704
lane FIFOs (2)       ..     0.630      0.157       ..           0.163        0.951
u_cmd_decoder        ..     0.375      0.002       0.021        0.083        0.481
clock to partitions  ..     ..         0.310       ..           ..           0.310
other units          ..     0.603      0.115       0.004        0.123        0.846
total                1.525  11.234     4.056       0.067        1.126        18.008
===================  =====  =========  ==========  ===========  ===========  ======

"Other units" are the stitch, report link, dwell status, lane capture,
clock and reset units and the top's own cells. "Clock to partitions" is
the 13 delay and leaf buffers whose only sinks are the partitions' clock
pins. The clock tree at the top is 736 cells on 772 clock nets, against
167 cells and 297 nets in the partition.

3 Power by phase
================

The power of each level in each phase is given in the following table
(mW, partition as the mean of four).

=======================  ========  ======  =======  ======  =======
Level and class          sign-off  whole   k1       k2      k2_wait
=======================  ========  ======  =======  ======  =======
partition SRAM           9.818     9.807   15.894   7.314   0.243
partition registers      6.008     5.950   7.236    5.531   4.530
partition clock tree     1.983     1.983   1.997    1.978   1.964
partition clock gates    0.415     0.415   0.496    0.383   0.290
partition other logic    2.377     2.333   3.885    1.696   0.003
partition total          20.600    20.487  29.508   16.902  7.030
top's own total          18.008    18.008  19.751   17.589  15.923
block                    100.409   99.958  137.784  85.197  44.042
=======================  ========  ======  =======  ======  =======

In the wait between blocks no memory is accessed and no logic switches,
yet a partition still takes 7.03 mW and the top's own logic 15.92 mW,
88% of its whole-workload figure. That is the cost of clock edges at
registers that load nothing, and of the clock trees.

4 Register groups
=================

For each register group, the following table sets the share of cycles
of its clock in which a flop of the group sees a clock edge (through
every gate, instantiated or inferred, as simulated at the netlist)
beside the share in which it loads a new value, both per flop. The last
column counts the whole run's edges that load nothing at the price of
an edge in the wait, where no group loads. It bounds what gating alone
can save, and it can exceed the group's power by up to 10% because an
idle edge costs a little more than the average one.

==============================  =====  ======  =====  =====  =======  ==========
Register group                  Flops  mW      clk %  load   clk %    idle edges
                                                      %      k2_wait  mW
==============================  =====  ======  =====  =====  =======  ==========
partition butterfly multiplier  206    1.285   100.0  22.6   100.0    0.790
partition code multiplier       226    1.007   100.0  4.5    100.0    1.073
partition butterfly pipeline    270    0.936   44.4   14.6   9.6      0.396
partition bank port registers   104    0.597   90.8   18.6   82.7     0.372
partition pin registers         148    0.461   75.4   1.7    72.9     0.431
partition bank read data        64     0.441   100.0  21.5   100.0    0.249
partition product pipeline      262    0.408   27.1   2.5    22.5     0.318
partition 512x64 read data      64     0.291   100.0  4.5    100.0    0.304
partition twiddle table         45     0.266   100.0  14.5   100.0    0.190
partition configuration         109    0.222   40.2   0.2    40.4     0.214
top analysis bank               1,225  2.417   32.6   6.5    30.6     1.889
top peak finder                 489    2.180   100.0  0.4    100.0    2.416
top relays (4)                  464    2.168   100.0  1.5    100.0    2.258
top sequencer                   186    0.875   100.0  0.1    100.0    0.921
top accumulator bank ports      128    0.606   100.0  1.2    100.0    0.625
top carrier NCO                 123    0.602   100.0  2.2    100.0    0.589
top accumulator pipeline        354    0.232   10.5   1.9    1.4      0.152
top stitch                      163    0.210   23.1   3.0    15.3     0.163
==============================  =====  ======  =====  =====  =======  ==========

An idle scan flop costs 4.95 uW in the wait (peak finder 2.425 mW for
489 flops, relays 2.293 mW for 464, sequencer 0.922 mW for 186), which
is 42 fJ a cycle at 116.622 MHz, not the 22 fJ and 2.6 uW assumed in
the plan. The leaf clock buffers behind a group come on top.

5 Levers
========

The levers of the plan are judged by the following figures.

======================  ==========================================================  ======================
Lever                   Figure from the tables                                      Verdict
======================  ==========================================================  ======================
fused transform stages  2P banks 8.885 mW, 43.1% of the partition (k1: 14.47 of     keep; about 3.85 mW a
                        29.51 mW). 39.5 pJ per enabled access, 0.20 mW with no      partition less the
                        access. Stages 0 to 7 make 88.9% of the accesses and 86.9%  buffer
                        of the banks' power, so halving them saves 3.85 mW.
memory enables          Enabled accesses equal the schedule's in every phase:       zero, as planned
                        94,464 on each bank port and 22,016 on the 512x64 over the
                        whole run, 0 in the wait.
idle clocks, top        Peak finder, relays and sequencer are clocked in 100% of    keep; the peak finder
                        cycles and load in 0.4%, 1.5% and 0.1%. Idle edges 2.42,    alone covers the top's
                        2.26 and 0.92 mW, with 0.371, 0.479 and 0.049 mW of clock   1.0 mW
                        tree behind them.
idle clocks, partition  Butterfly multiplier and code multiplier are clocked in     keep for the
                        100% of cycles and load in 22.6% and 4.5%, idle edges 0.79  multipliers and the
                        and 1.07 mW. Read-data flops of the banks and the 512x64    read-data flops
                        0.25 and 0.30 mW.
operands held steady    Other logic of the partition is 0.003 mW in the wait, and   no saving at sign-off
                        sign-off counts no glitches, so the multiplier's inputs
                        already stand still there.
======================  ==========================================================  ======================

The fusion alone brings the partition from 20.60 to about 16.75 mW plus
its buffer of about 128 flops. At 4.95 uW an ungated flop, that buffer
adds up to 0.63 mW, which would leave 17.4 mW against the goal of
17.0 mW, so the partition also needs its buffer gated and some of the
partition's idle edges above. The gates' real saving depends on how far
each enable must reach ahead of and behind its group's loads. In the
whole run the lag words take 9.2% of the cycles (36 inverse transforms
of 512 words) and the peak finder's passes after the first 5.4%, so the
peak finder's enable covers at least 15% of the cycles, and about 1.85
mW of its 2.18 mW remain to be saved. These savings are estimates from
the tables, not measured.

6 Not run and open
==================

- The accumulator banks' enabled accesses (16,384 a bank over the whole
  run, 1 or 2 in the wait at its first cycle) are listed but not
  compared with a schedule count.
- The per-flop shares count a flop as loading when its value changes. A
  flop that loads its old value again counts as not loading, which is
  the share that a gate could remove.
- Only the first of the K = 2 dwell's waits was measured. The others
  are alike except the one after the last block of a hypothesis, which
  also holds the peak finder's passes.
- No RTL probe counts gate enables. The edges come from the gated clock
  nets of the netlist run, which cover the gates that synthesis inferred.
- The lever estimates in section 5 are not measured. Each lever is to be
  judged again by ``make power-table power-phases`` on the new build
  (its default run folders are build/signoff/acq_subband_lp and
  acq_top_lp).
