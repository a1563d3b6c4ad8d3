.. ===========================================================================
.. timer_compare.rst : the two timers at the top's ports with fill
.. ===========================================================================

=============
timer_compare
=============

1 Runs
======

The top of release 2.1's release build was timed alone with its fill by
``fill_timing.tcl`` in the router's timer and in OpenSTA, on the same
copies of the netlist of ``make fill-timing``, the partition's timing
views and the two sets of parasitics (``read_spef -max`` on the setup
bound, ``-min`` on the unfilled extraction), with the project's
constraints, in both modes at the three corners and with 2 threads. Both
wrote the worst path of every endpoint at a port. Each reproduced the
release build: the router's summary rows equal its logs there, and
OpenSTA's six slack tables equal those that the read-back holds its views
to, byte for byte. A session took about 1 s in the router and 10 s in
OpenSTA.

The router read the port slacks lower in every view, most at the slow
corner. The least difference in each view is given in the following
table, in ps (router less OpenSTA).

=====  ======  ======  ======
Mode   slow    typ     fast
=====  ======  ======  ======
func   -183.4  -123.0  -87.4
shift  -185.6  -128.1  -85.1
=====  ======  ======  ======

In func at the slow corner the differences fall into groups by port, as
the following table shows, in ps. The same 88 to 90 ps at every core_clk
output, for setup and hold alike, and the opposite sign at the inputs,
point at the ports' clock reference and not at a wire or a cell.

==========================================  =====  =====  ===================
Ports                                       Check  Paths  Router less OpenSTA
==========================================  =====  =====  ===================
rpt_data, rpt_valid, cmd_ready, ``trk_*``   setup  68     -88.6 to -87.9
rpt_data, rpt_valid, cmd_ready, ``trk_*``   hold   68     -89.8 to -89.1
scan_out, from the partitions               setup  8      -183.4 to -152.0
scan_out, from the partitions               hold   8      -181.7 to -153.3
cmd_data, cmd_valid, rpt_ready              setup  76     +20.9 to +21.5
cmd_data, cmd_valid, rpt_ready              hold   48     -3.0 to +23.6
scan_in                                     setup  8      +19.2 to +20.3
l1_data, l5_data                            both   32     -1.0 to +7.2
Resets                                      setup  12     -0.4 to +0.2
==========================================  =====  =====  ===================

The ten largest differences are all at scan_out. The worst is the setup
of scan_out[3] from u_subband2/scan_out[3], +0.4676 ns in the router
against +0.6510 ns in OpenSTA. The rpt_data[0] figure of the integration
notes (section 11.2), 3.245 against 3.333 ns, is one of the first group.

2 The worst port path
=====================

The path was reported in both timers with ``report_checks -from
u_subband2/scan_out[3] -to scan_out[3] -format full_clock_expanded
-fields {slew cap input_pins nets fanout} -digits 4``. Its launch arcs are
compared in the following table (cap in pF, slew and delay in ns).

=========================================  =======  =======  =======  =======  =======  =======
Pin                                        Cap      Cap      Slew     Slew     Delay    Delay
                                           router   OpenSTA  router   OpenSTA  router   OpenSTA
=========================================  =======  =======  =======  =======  =======  =======
core_clk (in)                              0.0223   0.0223   0.0590   0.0588   0.0291   0.0312
u_core_clock_mux.u_cell/A0 (wire)                            0.0591   0.0590   0.0021   0.0000
u_core_clock_mux.u_cell/X                  0.0093   0.0093   0.0582   0.0929   0.1923   0.1922
clkbuf_0__00308_/X                         0.0484   0.0484   0.0569   0.0577   0.1394   0.1603
clkbuf_2_0__f__00308_/X                    0.2693   0.2693   0.1157   0.1154   0.1610   0.1613
clkbuf_leaf_0__00308_/A (wire)                               0.2062   0.2060   0.0913   0.0914
clkbuf_leaf_0__00308_/X                    0.0199   0.0199   0.0382   0.0382   0.1853   0.1852
clkbuf_leaf_0__00308__slew_buffer7368/X    0.0184   0.0184   0.0294   0.0294   0.1044   0.1044
u_subband2_clock_delay7376/X               0.2811   0.2811   0.1317   0.1315   0.1571   0.1570
u_subband2/core_clk (wire)                                   0.1478   0.1476   0.0367   0.0367
u_subband2/scan_out[3]                     0.2426   0.2418   1.5163   1.5121   2.9030   2.8991
load_slew7061/X                            0.2102   0.2102   0.6733   0.6744   0.9101   0.9096
scan_out_buffer_3/A (wire)                                   0.6850   0.6860   0.0744   0.0744
scan_out_buffer_3/X                        0.0228   0.0228   0.1620   0.1620   0.3827   0.3829
Data arrival                                                                   5.4051   5.4217
=========================================  =======  =======  =======  =======  =======  =======

The port's own arc and its wire add to 0.0312 ns in both, and only two
arcs differ. OpenSTA reads the clock buffer behind the core_clk
mux 20.9 ps slower, from a late slew of 0.0929 ns at the mux output
against 0.0582 ns, and the partition's arc 3.9 ps faster, on 0.8 fF less
load. The required times differ far more:

============================  =========================  ==========================
Required side                 Router                     OpenSTA
============================  =========================  ==========================
Reference register            u_accumulator.g_bank[2].   u_peak_finder.
                              u_bank.rdata[25]           track_best_value[22]
Its clock arrival taken       early, 1.7845 ns           late, 2.0479 ns
Reconvergence credit          +0.0635 ns                 0
Output delay, uncertainty     -4.3000, -0.2500 ns        -4.3000, -0.2500 ns
Data required time            5.8727 ns                  6.0726 ns
Slack                         +0.4676 ns                 +0.6510 ns
============================  =========================  ==========================

Each timer picked the register nearest its own mean clock arrival
(1.9061 ns in the router, 1.9149 ns in OpenSTA, apart by the mux slew
below). Both applied the same parasitics to every net of the path. The
router's ``report_net -digits 4`` and OpenSTA's agree on every net
(net7061: wire 0.1349 to 0.2079 pF, pins 0.0019 to 0.0023 pF), except
the net at the partition pin (_00225_: wire 0.1069 to 0.2392 pF in the
router, 0.1061 to 0.2385 pF in OpenSTA). The early figure is the
unfilled extraction's total and the late one the bound's, as read from
the files (net7061: 0.120481 and 0.185618 at ``*C_UNIT 1.12 PF``).

3 Controls
==========

The top was timed again in both timers with one change at a time. The
medians of router less OpenSTA, and the least at scan_out, are given in
the following table, in ps.

==========================================  =============  =============  =============
Inputs                                      core_clk       scan_out       core_clk
                                            outputs,       outputs,       inputs,
                                            setup          setup (least)  setup
==========================================  =============  =============  =============
As the flow: bound late, unfilled early     -88.3          -183.4         +21.3
The bound as both sets                      -145.5         -175.0         +21.9
The bound alone, one read_spef              -145.5         -175.0         +21.9
The unfilled set alone                      -159.8         -189.4         +28.2
The bound with -max only                    -588.6         -730.6         +19.2
One reference register in both              -89.8          -184.8         +21.2
The same, mux select arcs disabled          -89.8          -184.8         -0.4
Port delays as numbers (hand-off SDC)       +20.1          +16.6          +1.0
Sign-off's netlist, with antenna diodes     -88.3          -179.5         +21.4
==========================================  =============  =============  =============

The difference stays with one set of parasitics, so the two sets are not
its cause. Its size follows the reference register that each session
picks, because the credit depends on the clock path that register
shares with the launching one. With -max alone both timers leave the
early paths without parasitics, and the early reference arrival falls to
1.16 ns in both. With the same reference register in both timers and
the mux's select arcs disabled, the core_clk inputs agree within 2.2 ps
but for one path (section 4), and every output still differs by 89 to
185 ps. With the port delays written as numbers, as the hand-off
constraints write them, the outputs agree within 4.2 ps for hold and
differ by the mux's 17 to 21 ps for setup.

4 Cause
=======

The constraints set every core_clk port against the register nearest
the mean clock arrival (``-reference_pin``). OpenSTA takes that
register's late arrival for a -max delay and its early arrival for -min,
at inputs and outputs alike, with no reconvergence credit. The router
does the same at inputs, but at an output it takes the register as a
capture clock: its early arrival for setup and its late one for hold,
each with the credit for the clock path that it shares with the
launching register. For rpt_data[0], with the same reference register
and the mux's select arcs disabled in both, OpenSTA takes the register's
late arrival of 2.0265 ns for setup. The router takes its early arrival
of 1.7830 ns and the credit for the path shared up to
clkbuf_6_0__f__00308_/X (late 1.3224 ns, early 1.1673 ns), so its
setup required time lies earlier by::

   2.0265 - 1.7830 - (1.3224 - 1.1673) = 0.2435 - 0.1551 = 0.0884 ns

For hold the router takes the late arrival of 2.0277 ns less the credit
and OpenSTA the early one of 1.7819 ns, 0.0907 ns apart. The slacks
read 89.5 and 89.8 ps lower in the router. The scan outputs launch from
partitions whose clock leaves the tree at its second level, so their
credit is only 0.0635 ns and they read 0.15 to 0.19 ns lower.

The second cause is the clock mux. scan_mode holds the select of
u_clock_reset.u_core_clock_mux low, and both timers mark the select and
A1 arcs disabled by the constant. OpenSTA still counts their slews into
the late slew at X. The select net (net8016, 0.47 pF on a sg13g2_buf_2)
has a late slew of 1.48 ns in OpenSTA. In the kit's slow library
sg13g2_mux2_2 gives X a rise transition of 0.060 ns from A0 at 0.059 ns
and 9.3 fF, and 0.095 ns from S at 1.48 ns, so the 0.0929 ns that
OpenSTA carries comes from the select arc. With ``set_disable_timing``
on those arcs OpenSTA reads 0.06 ns, as the router does, and the inputs
agree.

The remaining 3.9 ps lies at the partition pins. The netlist that ``make
fill-timing`` writes from the DEF leaves out the antenna diodes, which
the extraction holds (564 at the top, 512 of them at the partition pins,
and 117 in the partition). OpenSTA drops the capacitance of their nodes
and warns 5,092 times; the router keeps it. With sign-off's netlist,
which holds the diodes, the partition arc reads 2.9112 ns in the router
and 2.9108 ns in OpenSTA, and OpenSTA's port slacks move by -14.8 to
+4.8 ps.

The router also times two inputs of a gate that carry one signal as
switching together. This gave the one other outlier, 26 ps less hold at
rpt_data[31]'s register from rpt_ready in the router. With
``set_joint_inputs 0`` it read 0.6814 ns against OpenSTA's 0.6811 ns.

5 Conclusion
============

OpenSTA is right at the output ports. The constraints, the hand-off SDC
and the read-back (integration notes, section 11.2) define an output's
-max delay from the late clock arrival and its -min delay from the early
one. The reference register stands for the chip's clock at the
receiving side, which shares no cell with the block's launching path, so
the credit that the router takes for a shared path has no physical
basis. The router also treats the same reference differently at inputs
and outputs. At the input ports the router is right and OpenSTA is 20 ps
pessimistic, because a select held constant makes no edge at the mux
output. That figure is sign-off's own reading, and between registers
the credit for the shared clock path takes it back.

The margins with fill of each level alone and the top's port slacks for
the read-back are therefore taken in OpenSTA, in one session per level,
mode and corner (``flow/fill.mk``). The netlist of the timing with fill
keeps the antenna diodes (``flow/scripts/def_netlist.tcl``). The router's
help names no option that changes its reading of an output's reference
register, and an SDC with the port delays written as numbers would
change the project's constraints, so none is proposed. The least margins
with fill in both timers are given in the following table, in ns.

==========================  ======  =======  ==================
Margin with fill            Router  OpenSTA  OpenSTA, diodes in
==========================  ======  =======  ==================
acq_subband setup (slow)    +0.773  +0.774   +0.774
acq_subband hold (fast)     +0.137  +0.136   +0.136
acq_top setup (slow)        +0.169  +0.169   +0.169
acq_top hold (fast)         +0.090  +0.090   +0.090
acq_top setup, func typ     +1.780  +1.887   +1.887
Worst output port setup     +0.286  +0.465   +0.454
Worst port setup, any       +0.262  +0.241   +0.241
==========================  ======  =======  ==================

With the changed targets, the top's fill session in func at the slow
corner wrote a slack table equal, byte for byte, to the release
build's, and with the diodes kept it read 0 warnings of unannotated
nodes and the same slacks as sign-off's netlist.

6 Not checked
=============

``make fill-timing``, ``views-top`` and ``handoff-check`` were not run
with the change, so the read-back's figures with the new netlist are not
known. The unfilled variant and the checks that ``fill.mk`` runs through
``timing.mk`` (flat timing, corridor bound, skew, clock-path transition
and lane skew) were not compared between the timers. Flat timing reads
the hand-off SDCs, whose port delays are numbers. The corridor bound
reads the partition's own constraints, where the router read the
partition's outputs 101 ps lower in func at the slow corner. The arcs
were compared only at func and the slow corner. Seven endpoints whose
worst path starts at a port in OpenSTA (four reset synchronizers behind
l1_rst_n and l5_rst_n, three report-link registers behind rpt_ready)
start elsewhere in the router, and were not examined. Why OpenSTA counts
a disabled arc's slew was seen only in its reports, not in its source.
