.. ===========================================================================
.. fr_closure_1.rst : closure of the full-rate grade's thin margins
.. ===========================================================================

============
fr_closure_1
============

1 Runs
======

The closure started from the layouts of runs fr_subband_2 and fr_top_2
(RTL of c34ace6, unchanged). Each change was judged on the routed
layouts, which both levels reach in about two minutes, with sign-off runs
limited to slack, clocks and electrical and the project's clock-skew,
clock-slew, lane-skew and corridor-coupling checks on their parasitics.
The partition was laid out once (cl_sub1) and the top five times
(cl_top2 to cl_top6). The results below are those of these runs; the
release build remakes the same layouts from the committed flow.

2 Clock-path transition
=======================

The worst clock pin was the partitions' root buffer input, 0.295 ns at
the slow corner against the 0.30 ns limit::

    func   slow  core_clk  acq_subband    8956    0.295    0.300      0  u_subband2/clkbuf_0_core_clk/A

Its driver was the last of the top's delay buffers (sg13g2_buf_8) in the
band at y = 257 um. For a north-row partition the net runs up the
corridor on TopMetal1 and back along the row channel on Metal5, about
1.3 mm and 199 fF, and ends on the partition's pin, which carried the
partition's own 400 um of Metal4 to its root buffer at the middle of the
sinks (62 fF of pin capacitance in the view). The buffer's output was
already at 0.233 ns. No cell can stand beside a north-row pin, because
the row channel (15.12 um) holds no rows.

The partition now buffers its clock port with an sg13g2_buf_16 beside
the pin, ahead of the tree (``clock_input.tcl``, before the tree is
built), so the top's net ends on one buffer input (21 fF of pin
capacitance), and the top's delay chains use sg13g2_buf_16. The root's
input fell to 0.150 ns at the typical corner and every partition pin to
0.212 ns or less at the slow corner.

The top's own tree then had a pin at 0.264 ns (cl_top3), a leaf buffer
behind a single-drive buffer that the slew repair had judged on the
placement's estimates. Routed clock slews came out up to 0.03 ns above
those estimates, so the repair now aims at 0.20 ns on them. The worst
clock pin of both levels is 0.214 ns in cl_top6, in both modes.

3 core_clk skew
===============

Taken sink by sink, the skew of fr_top_2 (0.425 ns) came from the
partitions, whose registers were 0.15 to 0.25 ns later than the top's,
and not from the top's tree (spread 0.235 ns):

==================  =========  =========  =========  =========  ===========
Sinks (late, ns)    fr_top_2   cl_top3    cl_top4    cl_top5    cl_top6
==================  =========  =========  =========  =========  ===========
acq_top registers   1.811 to   2.072 to   1.954 to   1.969 to   1.961 to
                    2.046      2.342      2.245      2.238      2.247
u_subband0          2.036 to   2.245 to   2.268 to   2.070 to   2.063 to
                    2.217      2.422      2.445      2.247      2.240
u_subband2          2.055 to   2.115 to   2.164 to   1.959 to   1.946 to
                    2.236      2.291      2.341      2.136      2.122
skew, all           0.425      0.351      0.491      0.325      0.321
==================  =========  =========  =========  =========  ===========

Three causes were found, each moving the partitions late:

- The top's hook read the view's insertion at its table's first entry,
  an ideal input transition, while the pins saw up to 0.285 ns, which
  adds about 0.13 ns. The view is now read at the pin's slew (cl_top3).
- The hook lined up the middle of the view's insertion with the middle
  of the top's registers. The view's earliest insertion is an SRAM
  clock pin, which leads the registers, so the partitions' registers
  landed 0.1 ns late (south row in cl_top3). The partitions' latest
  register now meets the top's latest (cl_top4).
- The placement's clock wire (2.49 ohm/um) is four times as resistive as
  the layers that the routed tree takes, which set the top's registers
  0.2 ns later than routed, while the partitions' pins lie behind a few
  strong buffers whose estimate held. In cl_top4 this moved every
  partition 0.1 to 0.2 ns late (0.491 ns). The hook now estimates clock
  nets with Metal4's values (cl_top5).

The partitions' delay chains also moved after the slew repair, which had
added a buffer to two of them once they were balanced (cl_top4). In
cl_top6 the skew over all 10,048 registers is 0.321 ns, against the
0.35 ns aimed for; the top's own spread (0.286 ns) now bounds it.

4 Corridor coupling hold
========================

The bound's hold of +0.040 ns (fr_subband_2) was at the write data of a
transform bank, not at a scan hop::

    hold WNS (ns)        0.098     0.121     0.057     0.040  u_butterfly.banks[1].u_bank.u_macro/A_DIN[31]

Its capture clock runs under the corridor and rises by up to 0.09 ns at
the fast corner with the bound, which the check takes off the slack. The
partition's ECO stage held 0.10 ns of hold. It now holds 0.15 ns, the
clock's rise and 0.05 ns more, and added 583 hold cells (cl_sub1, against
133 at 0.10 ns). The bound's hold is +0.093 ns, and its worst endpoint is
now a scan hop, lag_data[4] (SCD); setup with the bound is +0.300 ns
(+0.251 ns before)::

    func   fast   12748     79.4     2.993    2.882    0.055    2.827     0.142    0.165    0.093

The partition's cell area grew from 261,201 to 264,137 um2.

5 Top hold in shift and the SRAM clock lead
===========================================

The top's shift hold at the fast corner (+0.067 ns in fr_top_2, +0.048 ns
in cl_top3) was at the first flop of a chain behind a scan input port
(scan_in[6] to u_stitch.out_index[8], SCD). The tester's hold budget
counts from the mean arrival of the tree, and this flop's clock is later
than the mean. A delay cell (sg13g2_dlygate4sd3_1) now follows each scan
input port's buffer: +0.097 ns in cl_top6.

With the new estimates the SRAM clock pin moves of cl_top5 left bank 1 of
the accumulator only 0.032 ns ahead of its capture flops at the fast
corner. The lead aimed for on the estimates went from 0.05 to 0.10 ns,
which gives 0.091 ns at the fast corner in cl_top6.

6 Results
=========

The runs' figures are given in the following table (ns, sign-off
extraction).

========  =========  =========  ==========  ==========  ======  ==========
Run       Setup      Hold       Shift hold  Skew        Slew    SRAM lead
          (slow)     (fast)     (fast)      (slow)      (slow)  (fast)
========  =========  =========  ==========  ==========  ======  ==========
fr_top_2  +0.573     +0.109     +0.067      0.425       0.295   0.058
cl_top3   +0.521     +0.071     +0.048      0.351       0.264   0.034
cl_top4   +0.482     +0.077     +0.095      0.491       0.217   0.035
cl_top5   +0.412     +0.084     +0.098      0.325       0.236   0.032
cl_top6   +0.558     +0.077     +0.097      0.321       0.214   0.091
========  =========  =========  ==========  ==========  ======  ==========

The lane data lead their clocks by at most 0.453 ns at the slow corner
(L5) and 0.181 ns at the fast one, against 0.8 ns, in cl_top6.

7 Not fixed
===========

The hand-off timing model reads within 17.0 ps of the netlist against the
20 ps tolerance (cmd_data[13], hold, func at the slow corner, views of
cl_top6; 17.3 ps in release 1.3). The model's hold at that port is
0.6058 ns and the netlist's 0.5888 ns. The netlist's hold there does not
move with the port's input transition between 0.039 and 0.097 ns, the
table points around the port's 0.06 ns, so the model's interpolation
over input transition is not its cause. With both derates set to 1 the
netlist's slack is 0.73 ns, so the 5% derates take 0.141 ns of it (the
late clock over 2.16 ns of insertion and the early data over 0.72 ns).
The model, written with the derates, carries 0.124 ns of that in its hold
table, about 17 ps short. The router's model writer carries the derate
on part of the path only and has no setting for it, so the difference
stays, within the 20 ps tolerance (release build of 99267ae, same
figures).
