.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=================================
Moissanite-ACQ integration notes
=================================

``acq_top`` is the acquisition engine of the chip's L1/L5 receiver, with
the capture of both front-end lanes, delivered as a hard block on IHP
SG13G2 for 116.622 MHz at the slow corner (1.08 V, 125 C). It holds four
copies of the hardened partition ``acq_subband`` and four SRAMs of its
own, 16 SRAMs in all. The ports and their behaviour are specified in the
interface document, the budgets behind the constraints in the
specification, section 9.

These notes describe release 2.3 of the full-rate grade, whose sign-off
configurations are acq_subband_lp and acq_top_lp. Release 2.3 is release
2.2 with three faults of the top's RTL mended and the top laid out again.
The partition's RTL, flow and layout are those of release 2.2, and its
figures in the release build are equal to release 2.2's. The partitions
run one butterfly a cycle and take 10,296 core cycles a Doppler
hypothesis (specification, section 3). The changes against release 2.2
are the following:

* A lane reset clears the lane's tracking strobes at a core_clk edge
  through the FIFO read side's synchronizer, so trk_lN_valid changes only
  at rising core_clk edges and only the reads of the last 3 cycles before
  the reset reaches the read side are missing from the port (section 4).
* A STOP taken in the cycle in which a peak scan's result becomes valid
  sends that peak report and counts its hypothesis in the dwell-end
  report (interface, section 4.2).
* With DWELL_K > 1, each block after the first starts at the first period
  that the placement rule allows once the partitions are ready, where it
  could start thousands of samples late for a small SPACING (interface,
  section 6).
* Each shift cycle begins with scan_clk low, so that the rising edge
  comes first as the shift constraints define it, where the notes of
  release 2.2 asked for scan_clk high. Each chain's length in shift
  cycles equals its count of flops, 1,302 to 1,304 at the top (section 7).
* The tracking latency runs include five runs with lane resets, which
  also check that trk_lN_valid changes only at rising core_clk edges
  (section 4).
* The interface document corrects and completes the rules of the command
  and report links, the settings, the tracking port, the resets and the
  partition's ports.
* The top is laid out again from the mended RTL, with the floorplan, pins
  and flow settings of release 2.2.

Sign-off holds the partition to 17.0 mW and the block to 85.0 mW on the
bench's workload (section 8.4). Ports, clocks, modes, reset lengths, scan
settings, SRAMs, the strap grid, the corridor and the arrangement of the
floorplan are those of release 2.2. The half-rate releases' notes are
kept in section 14.

The figures come from the release build of release 2.3, one ``make
signoff`` of commit 3dee898 from a fresh clone with an empty build
folder. Each section names the step of that build that its figures come
from. Figures of release 2.2 are given only beside those of release 2.3,
and they come from the release build of release 2.2 (commit afa68bd).

1 Block and floorplan
=====================

The block is a rectangle of 3,009.12 x 1,591.38 um (ratio 1.89). The
figures of this section take the block at R0, with its origin at the
lower left corner. The partition's outline is derived from its cells at
the starting utilization of 52% in whole rows. The outlines are those of
release 2.2 and are given in the following table.

===========  =====================  ==================
Level        Outline (um)           Area (um2)
===========  =====================  ==================
acq_top      3,009.12 x 1,591.38    4,788,653
acq_subband  1,497.00 x 612.36      916,703
===========  =====================  ==================

No drawn shape of either level lies outside its outline (``make
fill-check``). The top's rows end five sites (2.40 um)
inside its west and east edges, so that the row-end cells' NWell stands
2.13 um inside the west edge and 2.16 um inside the east edge, over the
kit's 1.8 um to a well of another net that a neighbour draws up to its
own edge. The partition's rows end at the same distance inside its own
outline. The four partitions, 1,497.00 x 612.36 um each, stand
at R0 in two rows of two, in columns at x = 0 and 1,512 um. P0 and P1
(``u_subband0`` and ``u_subband1``) form the south row at y = 351.54 um,
and P2 and P3 stand north of them at y = 979.02 um. The channels are
15.00 um between the columns and 15.12 um between the rows. A band
347.76 um tall along the south edge holds the top's logic and its four
SRAMs, at MX in two pairs from x = 151.2 and 2,004.48 um, with their
pins facing north. These figures are read by ``make
check-floorplan-top`` in the release build. The use of each layer is
given in the following table.

===========  ==========================================================
Layer        Use
===========  ==========================================================
Metal1       followpins, cell pins, partition signals
Metal2       signals of both levels, south pins
Metal3       signals of both levels, east and west pins
Metal4       signals of both levels, SRAM supply pins
Metal5       signals of both levels, straps over the SRAM pins
TopMetal1    supply straps of both levels, top signals, north row buses
TopMetal2    free for the chip, no shape of the block
===========  ==========================================================

The partition holds its two transform banks along its north edge and its
512x64 at the east end of its south edge. Its 128 signal ports lie on
Metal2 on its south edge, between x = 4.0 and 694.8 um. The south row's
ports face the band. The north row's ports face the row channel, and the
top reaches them on TopMetal1 over the south row, through the corridor
of section 10.

1.1 Pins
--------

Every signal pin lies on the south, east or west edge, and the north edge
has none. The pins of each interface are listed in the following table,
which ``make pin-table`` (``scripts/pin_table.py``) generates from the
hand-off abstract of the release build. Positions are the pin centres
along the edge, from the block's origin.

================  ==================  =====  ======  ========================
Interface         Port                Side   Layer   Position (um)
================  ==================  =====  ======  ========================
Clocks and reset  core_clk            south  Metal2  x = 1,475.04
                  core_rst_n          south  Metal2  x = 1,480.32
                  scan_clk            south  Metal2  x = 1,485.12
L1 lane           l1_data[3:0]        west   Metal3  y = 161.28 to 168.84
                  l1_fclk             west   Metal3  y = 171.36
                  l1_rst_n            west   Metal3  y = 173.88
L5 lane           l5_data[3:0]        west   Metal3  y = 178.92 to 186.48
                  l5_fclk             west   Metal3  y = 189.00
                  l5_rst_n            west   Metal3  y = 191.52
Tracking          trk_l1_sample[7:0]  east   Metal3  y = 87.78 to 99.54
                  trk_l1_valid        east   Metal3  y = 101.22
                  trk_l5_sample[7:0]  east   Metal3  y = 102.90 to 114.66
                  trk_l5_valid        east   Metal3  y = 116.34
                  trk_stamp[15:0]     east   Metal3  y = 118.02 to 143.22
Command link      cmd_data[31:0]      east   Metal3  y = 148.26 to 200.34
                  cmd_ready           east   Metal3  y = 202.02
                  cmd_valid           east   Metal3  y = 203.70
Report link       rpt_data[31:0]      east   Metal3  y = 208.74 to 260.82
                  rpt_ready           east   Metal3  y = 262.50
                  rpt_valid           east   Metal3  y = 264.18
Test              scan_mode           south  Metal2  x = 1,490.40
                  scan_en             south  Metal2  x = 1,495.20
                  scan_in[7:0]        south  Metal2  x = 1,500.48 to 1,510.56
                  scan_out[7:0]       south  Metal2  x = 1,515.36 to 1,525.44
================  ==================  =====  ======  ========================

Every pin lies where it lay in release 2.2, at its position of release
1.3, and the pins keep the order, sides and layers of release 1.3.

2 Clocks
========

The clocks of the block are listed in the following table. A clock mux at
each of the three roots selects scan_clk in mode shift.

=========  ===========  ============================================  ==========
Clock      Period (ns)  Sinks                                         Mode
=========  ===========  ============================================  ==========
core_clk   8.5747       all logic but lane capture and FIFO write     func
l1_fclk    25.7241      L1 capture flops and FIFO write side          func
l5_fclk    25.7241      L5 capture flops and FIFO write side          func
scan_clk   40.0         every flop of both levels                     shift
=========  ===========  ============================================  ==========

2.1 core_clk
------------

The partition's core_clk port is buffered beside its pin by one
``sg13g2_buf_16`` ahead of its tree, so the top's net into each
partition ends at that buffer's input. The top's tree aims each
partition's clock pin at the top's latest register less the latest
register insertion of the partition's timing view, read at the slew that
the pin has. Where a pin is still early, chains of ``sg13g2_buf_16``
stand on it. The top's tree is built to a skew bound of 0.2 ns, with
every clock gate moved to the centroid of its sinks first (section
2.5). The insertion and skew of core_clk over the registers of the top
and all four partitions are given in the following table, from the
clock-skew check of the timing with fill of the release build (section
10.6), with late arrivals and the 5% derate. On sign-off's unfilled
parasitics the skew is 0.430 ns at the slow corner and 0.223 ns at the
fast corner, and the insertion 2.506 and 1.069 ns.

======  =========  =========  ==============  =========  ===============
Corner  Registers  Mean (ns)  Insertion (ns)  Skew (ns)  Skew limit (ns)
======  =========  =========  ==============  =========  ===============
slow    10,256     2.362      2.534           0.421      0.6
fast    10,256     0.988      1.083           0.223      0.6
======  =========  =========  ==============  =========  ===============

The insertion limit is 5.1 ns. The registers are 3,948 at the top and
1,577 in each partition; lockup latches, lane flops and clock gates are
not sinks, and the 24 SRAM clock pins count toward insertion only. The
late arrivals of each group at the slow corner are given in the
following table (same run).

===========  =====  =============  ===========
Sinks        Count  Earliest (ns)  Latest (ns)
===========  =====  =============  ===========
acq_top      3,948  2.113          2.534
u_subband0   1,577  2.313          2.525
u_subband1   1,577  2.304          2.515
u_subband2   1,577  2.259          2.470
u_subband3   1,577  2.268          2.479
SRAM clocks  24     1.957          2.086
===========  =====  =============  ===========

At the slow corner every partition's registers lie inside the spread of
the top's own, so the skew is that spread. At the fast corner the top's
registers arrive from 0.860 to 1.056 ns and the partitions' latest at
1.083 ns (u_subband0), so the skew of 0.223 ns runs from the top's
earliest register to a partition register. Each partition spreads over
0.212 ns at the slow corner and 0.106 ns at the fast corner.

Every SRAM clock pin leads the flops that capture its read data. The
tree aims that lead at 0.10 ns on the placement's estimates. The least
lead is 0.142 ns at the slow corner and 0.045 ns at the fast corner,
both at the accumulator's bank 1 (timing with fill). The transform
banks' write-only ports (A_CLK) have no read data to capture and are
listed without a margin.

The sign-off report's clock skew, 1.336 ns in the release run of
acq_top_lp, is not a core_clk figure. Sign-off times the top alone with
the partitions as their timing views and takes the widest spread of one
clock in one mode, which is scan_clk in shift, where the lane flops hang
on the short forwarded-clock trees (section 2.4). It holds that figure
to no limit. The 0.6 ns target applies to core_clk across the top and
all four partitions, which only ``make clock-skew`` measures.

2.2 Clock-tree transition
-------------------------

Every pin of the clock trees, from the clock port through buffers,
inverters, clock gates and muxes to the register and SRAM clock pins, is
held to 0.30 ns at every corner in both modes. The layout repairs the
top's trees to 0.20 ns on the placement's estimates, because routed
slews came out up to 0.03 ns above them. Once the tree is built, each
tree buffer of a branch that ends at macros alone is sized up until its
sinks slew under 0.20 ns at the slow corner, at both levels, because a
small buffer ahead of the partition's SRAM clock buffer slewed over the
limit once routed. Buffers on branches that lead to registers keep their
size, since sizing them up takes delay off their branch and spreads the
registers. The release build sized up one buffer in the partition and
none at the top. The worst transition of each tree is given in the
following table, from the clock-slew check of the timing with fill of
the release build.

========  =====  ===========  =========  =========  =====
Clock     Mode   Level        Slow (ns)  Fast (ns)  Limit
========  =====  ===========  =========  =========  =====
core_clk  func   acq_top      0.260      0.112      0.30
core_clk  func   acq_subband  0.257      0.105      0.30
l1_fclk   func   acq_top      0.112      0.049      0.30
l5_fclk   func   acq_top      0.150      0.064      0.30
scan_clk  shift  acq_top      0.260      0.112      0.30
scan_clk  shift  acq_subband  0.257      0.105      0.30
========  =====  ===========  =========  =========  =====

The worst pin of the partition is the input of a tree buffer below its
clock input buffer (``clkbuf_3_0_0_core_clk_input4145``), and that of
the top the input of a leaf buffer.

2.3 Forwarded clocks
--------------------

Each forwarded clock passes its clock mux, which stands on the row at the
clock pin, and then splits in two. One ``sg13g2_buf_8`` drives the lane's
8 capture sinks (the four rising-edge flops and the inverters of the four
falling-edge flops). A second buffer drives a short tree to the 75 other
sinks (the FIFO write side, its reset synchronizer and the capture's
valid flag). The insertion from the pin over all sinks is given in the
following table, from the lane-skew check of the timing with fill of the
release build.

========  =========  =========  ==========
Clock     Slow (ns)  Fast (ns)  Limit (ns)
========  =========  =========  ==========
l1_fclk   0.722      0.301      1.5
l5_fclk   0.825      0.340      1.5
========  =========  =========  ==========

2.4 scan_clk in shift
---------------------

In mode shift scan_clk reaches every flop through the three roots'
muxes, so the lane flops hang on the short forwarded-clock trees while
the rest hang on the core tree. The mean arrival of scan_clk at the
top's 4,116 registers is 2.299 ns at the slow corner and 0.951 ns at the
fast corner (release run of acq_top_lp). Sign-off lists 18 registers,
the 16 lane flops and the 2 lockup latches, as clocked apart for pin
timing, and the lockup latches of section 7 carry the chains across from
their trees.

2.5 Clock gates
---------------

Register groups that stand idle for long stretches of the workload sit
behind clock gates, so that the tree behind a closed gate stops as well.
Every gate is the kit's integrated gate ``sg13g2_slgcp_1``, whose latch
holds the enable while the clock is high, and the RTL instantiates it
through the ``clock_gate`` wrapper. scan_en drives the test enable of every gate at both levels, 53 at
the top and 136 in the partition, so every gate passes every edge of
scan_clk in mode shift (final netlists of the release build). Every top
clock passes a clock mux, so synthesis infers no gate at the top, and
its registers are gated only where the RTL instantiates a gate. The
top's gates are given in the following table, with the registers behind
each from synthesis of the release build.

=====================================  =========  ============================  ==================================================
Gate                                   Registers  Content                       Enable
=====================================  =========  ============================  ==================================================
u_peak_finder.u_track_gate             43         best value and lag of the     a final lag, announced by the accumulator a cycle
                                                  first pass                    ahead
u_peak_finder.u_scan_gate              445        pass control, exclusions,     a start that is due, a pass in progress and a
                                                  bank reads, held report       report not yet taken
g_relay[0..3].u_relay.u_sample_gate    26 each    subband samples to the        a sample loaded by the analysis bank, and the
                                                  partition                     cycle after a valid
g_relay[0..3].u_relay.u_config_gate    43 each    configuration words to the    a word loaded by the command decoder, and the
                                                  partition                     cycle after a valid
g_relay[0..3].u_relay.u_command_gate   10 each    commands to the partition     a command or abort issued by the sequencer, and
                                                                                the cycle after a valid
g_relay[0..3].u_relay.u_result_gate    33 each    lag words from the partition  the partition's lag_valid and the cycle after it
u_sequencer.u_capture_gate             32         capture index                 the states that wait for and seek a block
u_sequencer.u_end_gate                 40         dwell-end count and status    a finished dwell that waits to be accepted
u_stitch (2 gates)                     138        pair and output registers     a pair taken, a pair valid
u_accumulator.g_stage_gate[0..4]       349        the five pipeline stages      a valid word at the stage
u_analysis_bank (14 gates)             1,239      history, block start,         a sample taken, a capture request, a valid word
                                                  operands, products, partial   at the stage, a partial sum of the branch
                                                  sums, branches, outputs
u_cmd_decoder (12 gates)               345        command word, settings,       a word taken, a setting write of the register, a
                                                  configuration word, report    code or scale write, a report pushed into the
                                                  queue slots                   slot
=====================================  =========  ============================  ==================================================

The first eight rows, 20 gates, were added in release 2.2. The stitch,
the accumulator, the analysis bank and the command decoder hold the 33
gates of earlier releases. The enable of each of the 20 gates is a
register, or for the relays' result gates the OR of two registers, and it is set
in the cycle before the first edge that its registers need, from a
signal that announces the load. The peak finder's tracker loads only on
a final lag, while its scan side covers a start that is due, the three
passes after the first and the report held until it is taken. A cancel
changes nothing outside a scan, because every flag that it clears is
already low there. Each enable register is set while its reset is
asserted, so the gate is open through reset and the data registers
without reset behind it follow their sources as they did on the free
clock. 869 core_clk registers of the top stay on the free clock, and so
do the clock pins of the four accumulator SRAMs.

The partition's gates are given in the following table.

=================================  =========  =========================  =================================================
Gate                               Registers  Content                    Enable
=================================  =========  =========================  =================================================
u_product.u_datapath_gate          377        the product's multiplier,  a start, an issue in progress, a word in flight,
                                              operands and pipeline      two cycles of drain, a PROD_SHIFT write
u_lag_gate                         32         lag_data                   a result that leaves
u_config.u_settings_gate           23         FWD_SCALE, INV_SCALE,      a setting written
                                              PROD_SHIFT
inferred by synthesis (133)        691        enabled registers of the   the register's own load enable
                                              butterfly, product,
                                              configuration, control
                                              and capture
=================================  =========  =========================  =================================================

The product's datapath gate was added in release 2.2. It stands ahead of 25
of the inferred gates, whose 139 registers are counted in its row and
among the 691, and the settings gate ahead of 5 of them. The product's
reads, its chain counters and the 512x64's port stay on the free clock,
because they act in the cycle of the start itself and serve the block
capture and the code loads as well. The clock pins of the two transform
banks and the 512x64 hang on ungated branches, and no gate of the RTL
stands ahead of the memories' port registers, though synthesis gates
some of them by their own load enable. 616 registers of the partition
stay ungated. The 21 gates added in release 2.2 are checked against the
registers behind them by the gate checker of the simulation checks
(section 7 of their notes). A register behind a closed gate must never
load, and a copy whose enable comes a cycle late is seen to fail.

The layout moves every gate to the centroid of the clock pins that it
drives before the tree is built, so that each gated subtree starts at
its middle. In the release build this moved all 53 of the top's gates,
from a median distance of 199.1 um (largest 581.9 um) to 4.1 um (largest
16.8 um), and 115 of the partition's 136 gates, from 21.1 um (508.8 um)
to 4.6 um (10.7 um), as the layout's clock stage reports.

The gates change what the chip sees of the block's clock only in its
load and current. The block still presents one core_clk pin, whose net
ends at the clock mux ``u_clock_reset.u_core_clock_mux``, and the
insertion of section 2.1 against the same limit of 5.1 ns. No gate
stands between core_clk and the roots of the trees. The four partitions'
clock pins and the SRAM clock pins hang on ungated branches of the top's
tree, and the top's gates sit four to seven buffers below the mux. The
power of the clock trees and of the workload's phases, from which the
chip sizes its supply, and the load of the core_clk pin, from which it
sizes its clock driver, are given in section 8.4.

3 Lane interface
================

Each lane's data is valid from 3.0 ns before to 3.0 ns after each edge of
its forwarded clock at the pins. The SDC times l1_data and l5_data against
their own clock at the pin on both edges, with an input delay of
9.862 ns maximum and 3.0 ns minimum and 0.5 ns of setup uncertainty
(specification, section 9). Half a period of 12.862 ns less the input
delay and the uncertainty leaves 2.5 ns for the skew between data and
clock and the capture flop's setup time. The capture flops sit at the
pins, and data and clock must reach them within 0.8 ns of each other.

The lane-skew check of the timing with fill (section 10.6) times each
lane on the routed top of the release build at the slow and fast corners. For every
capture flop it takes the data delay from the pin to the flop's D input
and the forwarded clock's latency from the pin to the flop's clock pin,
late against late and early against early. The figures are given in the
following table, with the skew as data delay less clock delay.

======  ====  =====  ===============  ================
Corner  Lane  Flops  Worst late (ns)  Worst early (ns)
======  ====  =====  ===============  ================
slow    L1    8      -0.395           -0.342
slow    L5    8      -0.477           -0.405
fast    L1    8      -0.162           -0.139
fast    L5    8      -0.190           -0.160
======  ====  =====  ===============  ================

The data thus meets its clock 0.323 ns inside the 0.8 ns window at the
slow corner and 0.610 ns at the fast corner. The clock latency includes
the driver model at the clock pin, about 0.02 ns, which the data delay
leaves out. Because the skew inside the block is fixed, the skew between
a lane's data and its clock at the pins is set outside the block, and
the chip must route each lane's data and clock from the front end's
drivers with matched delay.

4 Tracking port
===============

Every sample read from a lane's crossing FIFO leaves on the tracking port
exactly 4 core_clk cycles after its read, with trk_stamp holding the
value of the cycle counter in the read cycle (interface, section 2). The
tracking channels' inter-band calibration rests on this latency, and no
setting changes it. The read cadence is one read every third core_clk
cycle per lane. The delay from a lane's pins to the tracking port is
constant while the lane runs, but depends on the cycle in which the read
cadence starts after a reset. The outputs are registered at the east
edge, with an output delay of 3.7 ns outside the block.

``make track-latency-final`` simulates the final netlists of the top and
the partition of the release build without delays. core_clk runs at
8.5747 ns and each lane clock at exactly three core periods. In each of
21 runs of 3,000 core cycles the lanes start at different phases, in
steps of 1/8 of the lane period. In 8 of them every lane clock edge moves
by up to 0.2 ns either way, and in 5 each lane is reset nine times for
12 core cycles, alone and with the other, the reset falling 1 ps, 1.7 ns,
4.3 ns, 6.8 ns or 8.5737 ns after a rising core_clk edge. The bench
checks that every sample appears on the port once, in order and
unchanged, that the valids come exactly 3 cycles apart, that every stamp
lies 6 cycles behind the port cycle of its sample, which is the latency
of 4 cycles and the stamp counter's start 2 cycles after the reset, and
that trk_lN_valid changes only at rising core_clk edges and is low from
the third after a lane reset's fall. The results are given in the
following table.

====  ============  ================  ===========  =========================
Runs  Jitter        Samples per lane  Stamp check  Pin to port (core cycles)
====  ============  ================  ===========  =========================
8     none          992 to 993        pass         19
8     0.2 ns        992 to 993        pass         18 or 19
5     none, resets  922 to 924        pass         19
====  ============  ================  ===========  =========================

All 21 runs passed, and the pin to port delay was constant within each
run and between resets. It is counted in core_clk edges from a sample's
rising lane edge. After each lane reset the last valid came at the edge
before, at or after the first rising edge after the fall, and the first
sample after the release, the third driven after l_N_rst_n rose, left 36
to 39 cycles after that first edge.

5 Command and report links
==========================

Both links are 32-bit valid/ready links on core_clk at the east edge.
Their inputs and outputs are registered at the pins, and the SDC gives
each an input and output delay of 4.1 ns outside the block, counted from
the mean clock arrival at the registers. The port registers of the links
and the tracking port, 118 in func, lie within 0.068 ns of that mean at
the slow corner and 0.034 ns at the fast corner, against sign-off's
limit of 0.5 ns (release run of acq_top_lp). cmd_ready is low during the
core reset and for 5 cycles after its release (interface, section 3.3).
The worst port slacks are given with the timing model in section 11.

6 Resets
========

The block has one active-low reset for each clock domain. Each is
asserted asynchronously and released through a two-flop synchronizer on
its own clock, so no reset needs a timing relation to any clock at the
pins. The SDC bounds each reset by a maximum delay of 8.5 ns to its
synchronizers, with no hold check. The least lengths are given in the
following table.

==========  ===================  ===============================================
Reset       Least length         Clears
==========  ===================  ===============================================
core_rst_n  12 core_clk cycles   all core_clk logic of both levels, both FIFOs
l1_rst_n    12 core_clk cycles   the L1 capture flops, FIFO and tracking strobes
l5_rst_n    12 core_clk cycles   the L5 capture flops, FIFO and tracking strobes
==========  ===================  ===============================================

The least length covers 4 cycles of a running lane clock. A lane clock
that is stopped holds its FIFO in reset until it runs again. In mode
shift scan_mode holds every reset inactive, and the tester holds the
reset pins high.

7 Scan chains and test modes
============================

Every flop of both levels is a scan flop, apart from the spare cells
(section 9). Chain i of the top runs from
scan_in[i] to scan_out[i] through one segment of top flops and two
partition chains. Chains 0 and 1 begin with the flops of the L1 and L5
lanes, falling-edge flops ahead of rising-edge ones, and pass into the
core tree's flops through one lockup latch (``sg13g2_dllrq_1``) each.
The partition chains hold no latch. Each scan input port drives an
``sg13g2_buf_2`` and a delay cell (``sg13g2_dlygate4sd3_1``) ahead of
its first flop, because the tester's hold budget counts from the mean
arrival of the tree and a first flop later than that mean kept only
0.05 ns of hold in shift at the fast corner. The chains are given in the
following table, their segments from ``make check-floorplan-top`` and
``make check-floorplan-subband`` and their lengths in shift cycles from
``make scan-flush-top`` and ``make scan-flush-subband`` (release build).

===========  ======  ============================  ==============  =====================
Level        Chains  Flops of the level per chain  Lockup latches  Length (shift cycles)
===========  ======  ============================  ==============  =====================
acq_top      8       514 to 515                    2               1,302 to 1,304
acq_subband  4       393 to 396                    0               393 to 396
===========  ======  ============================  ==============  =====================

The flush passed on every chain of both levels, with no error in 1,024
pattern bits a chain, and each chain's length in shift cycles equals its
count of flops, the lockup latches adding none. A bit offered at
scan_in[0] or scan_in[1] reaches scan_out one cycle sooner, after 1,301
and 1,302 cycles, because the falling-edge flop at the head of chains 0
and 1 takes it in the cycle in which it is offered. scan_en also opens
every clock gate of both levels (section 2.5). The shift and function
settings are given in the following table.

=========  =========  =======  ==================================================
Mode       scan_mode  scan_en  Clocks
=========  =========  =======  ==================================================
func       0          0        core_clk, l1_fclk and l5_fclk, scan_out without use
shift      1          1        scan_clk at up to 25 MHz on every flop
=========  =========  =======  ==================================================

scan_mode must be static in each mode. In shift, scan_clk must be low
at the start of each shift cycle, so that its rising edge comes first, as
the shift constraints define the clock. Chains 0 and 1 hold each lane's
falling-edge flops ahead of its rising-edge flops with no latch between
them, and a cycle that began with the falling edge would let the first
rising-edge flop copy the bit that the last falling-edge flop had just
taken, so that flop's own bit would never be shifted out. The scan
inputs and outputs are timed at 10 ns of the 40 ns period against the
mean scan_clk arrival. Hold in shift is +0.077 ns at the fast corner
(release run of acq_top_lp).

8 Power and IR drop
===================

8.1 Straps and supply pins
--------------------------

Both levels carry their grid on vertical TopMetal1 straps 2.2 um wide at a
75.6 um pitch, VSS centred at 18.9 um and VDD at 56.7 um from each level's
origin. The partitions' columns stand at x = 0 and 1,512 um, twenty
pitches apart, so that every partition strap lies on a top strap. The
top's straps stop at the south row's edge. A short TopMetal1 piece on
every partition strap joins it to the strap below its south edge, the
top's strap in the band for the south row and the south row's strap
across the row channel for the north row. The abstract shows the straps
of the band and of all four partitions as the VDD and VSS pins.

8.2 Feed points
---------------

The chip feeds the block from horizontal TopMetal2 straps through
TopVia2 at their crossings with the TopMetal1 straps. Sign-off assumed the
chip straps in the following table, taken from each level's origin, with
the feed points that ``make power-sources`` writes into the sign-off
configuration of each level in the release build.

====  ===================  =====================================
Rail  TopMetal2 strap at   Feed points in sign-off
====  ===================  =====================================
VDD   (k + 1/2) x 75.6 um  240 at the top, 160 in each partition
VSS   (k + 1) x 75.6 um    160 at the top, 160 in each partition
====  ===================  =====================================

Of the top's VDD points, those on the band's top strap row are each
listed twice, so 200 are distinct. The top's feed points all lie in the
band. The south row's origin lies at y = 351.54 um and the north row's
at y = 979.02 um, off the top's grid, so the straps assumed for the
south row run 49.14 um above a top strap of the same rail and those for
the north row 71.82 um above one. A chip grid with a coarser pitch, or
one that misses the straps of a partition, must be checked by the chip's
own IR analysis.

8.3 Static IR drop
------------------

The limit of 3% per rail is shared between the levels, whose drops add.
The figures of sign-off's static analysis at the typical corner, with the
activity of the bench's workload, are given in the following table.

===========  ======  ================  ===============  =============
Level        Budget  Measured          Power            Run
===========  ======  ================  ===============  =============
acq_subband  2.0%    0.051% (0.62 mV)  15.5 mW each     release build
acq_top      1.0%    0.174% (2.08 mV)  74.8 mW, block   release build
===========  ======  ================  ===============  =============

The measured drop is that of the worse rail, VDD in the partition and
VSS at the top. The block's power includes the four partitions, each
counted with the power of its own run, so the top's own cells and its
four SRAMs take 12.7 mW. The partition's drop is that of release 2.2.
The top's rose from release 2.2's 0.165%, and its worst point is an
inverter in the band, 140 um from the west edge. The analysis takes the
mean activity of the whole workload, and section 8.4 gives the power of
its busiest phase.

8.4 Power
---------

Sign-off measures power on the locked bench's sustained workload
(``+test=workload``, 1,720,232 ns or about 200,600 core_clk cycles) at
the typical corner (1.20 V, 25 C), in mode func. The block's figure
counts each of the four partitions with the figure of the partition's
own run. Glitch power is not counted, because sign-off's activity comes
from a simulation without delays. The power of each level by class is
given in the following table, from the power table of the release build
(``make power-table``), with the top's figures of release 2.2 beside. The
partition's figures are those of release 2.2.

===========  ==========  ==========  ==========
Class        Partition   Top's own   Top's own
             (mW)        2.3 (mW)    2.2 (mW)
===========  ==========  ==========  ==========
SRAM         6.036       1.525       1.524
registers    5.190       7.036       7.057
clock tree   1.608       2.977       2.790
clock gates  0.390       0.106       0.106
other logic  2.291       1.080       1.072
total        15.514      12.722      12.548
===========  ==========  ==========  ==========

The block takes 74.780 mW, the four partitions 62.058 mW of it, against
74.606 mW in release 2.2, and the locked goals are 17.0 mW a partition
and 85.0 mW for the block. Leakage is 0.004 mW in the partition and
0.006 mW at the top. The classes follow from the cells: the kit's SRAM
macros, cells with a flip-flop or latch, integrated clock gates,
combinational cells on a clock net from a clock port to the clock pins,
and all else. The partition's power by unit is given in the following
table (mW).

===================  =====  =========  ==========  ===========  ===========  ======
Unit                 SRAM   registers  clock tree  clock gates  other logic  Total
===================  =====  =========  ==========  ===========  ===========  ======
u_butterfly          5.103  3.585      0.587       0.215        1.955        11.444
u_product            0.933  0.884      0.147       0.086        0.319        2.369
clock tree (shared)  ..     ..         0.806       ..           ..           0.806
acq_subband (pins)   ..     0.463      0.060       0.002        0.014        0.540
u_config             ..     0.223      0.007       0.064        0.002        0.296
u_control            ..     0.034      ..          0.019        0.001        0.054
u_capture            ..     0.001      ..          0.004        ..           0.005
total                6.036  5.190      1.608       0.390        2.291        15.514
===================  =====  =========  ==========  ===========  ===========  ======

The top's own power by unit is given in the following table (mW), with
each unit's total of release 2.2 beside.

===================  =====  =========  ==========  ===========  ===========  ======  ======
Unit                 SRAM   registers  clock tree  clock gates  other logic  Total   2.2
===================  =====  =========  ==========  ===========  ===========  ======  ======
u_analysis_bank      ..     2.486      0.437       0.032        0.240        3.195   3.166
u_accumulator        1.525  0.835      0.145       0.010        0.157        2.672   2.620
clock tree (shared)  ..     ..         1.522       ..           ..           1.522   1.550
lane FIFOs (2)       ..     0.626      0.172       ..           0.146        0.944   0.902
u_carrier_nco        ..     0.603      0.080       ..           0.094        0.777   0.796
u_track_path         ..     0.455      0.052       ..           0.175        0.682   0.712
u_sequencer          ..     0.560      0.054       0.004        0.009        0.627   0.612
u_cmd_decoder        ..     0.375      0.026       0.021        0.091        0.513   0.493
g_relay (4 relays)   ..     0.339      0.054       0.031        0.027        0.450   0.441
u_stitch             ..     0.212      0.027       0.004        0.049        0.293   0.286
u_report_link        ..     0.222      0.039       ..           ..           0.262   0.262
u_peak_finder        ..     0.158      0.035       0.004        0.033        0.230   0.234
clock to partitions  ..     ..         0.291       ..           ..           0.291   0.215
other units          ..     0.166      0.042       ..           0.058        0.266   0.260
total                1.525  7.036      2.977       0.106        1.080        12.722  12.548
===================  =====  =========  ==========  ===========  ===========  ======  ======

"Other units" are the dwell status, the lane capture, the clock and reset
unit and the top's own cells. "Clock to partitions" is the 14 buffers
whose only sinks are the partitions' clock pins. The top's own power is
0.174 mW above release 2.2's, mostly in its clock trees, which take
2.977 mW against 2.790 mW.

The clock trees and gates take 1.998 mW in each partition (186 tree cells
on 323 clock nets, 136 gates) and 3.082 mW at the top (854 tree cells on
910 clock nets, 53 gates), 11.073 mW for the block against 10.888 mW in
release 2.2. The core_clk pin presents the input of the clock mux,
which stands 170 um north of the pin, and the wire to it, 23.6 fF at the
typical corner in the timing model (25.9 fF at the slow corner and
21.4 fF at the fast one) against 6.2 fF in release 2.2. That load does
not change with activity, but the current that the block's trees and
registers draw from the supply does.

The power of each phase of the workload is given in the following table
(mW), from the power tables of the release build (``make
power-measure``). Each phase was simulated again on the final netlists
of both levels, without delays, from its start to its end, and its
activity timed with sign-off's typical libraries and parasitics. The
K = 1 dwell runs from its START to its dwell-end report (62,402 cycles),
and the K = 2 dwell likewise (131,812 cycles). The wait is the first one
between blocks of the K = 2 dwell, from the last lag word of its first
block to the capture of the second (17,344 cycles). A partition's figure
is the mean of the four instances, and the block counts each instance
with its own activity. Release 2.2's figures come from its release
build (run record release_2_2).

==================================  ======  ===========  ===========  ======
Figure                              Whole   K = 1 dwell  K = 2 dwell  Wait
==================================  ======  ===========  ===========  ======
partition, release 2.3              15.410  22.021       12.743       5.463
partition, release 2.2              15.410  22.021       12.742       5.463
top's own, release 2.3              12.723  14.618       12.041       9.859
top's own, release 2.2              12.549  14.448       11.866       9.670
block, release 2.3                  74.363  102.703      63.011       31.710
block, release 2.2                  74.189  102.533      62.836       31.520
clock trees and gates, release 2.3  11.073  11.707       10.824       10.083
==================================  ======  ===========  ===========  ======

The whole run agrees with sign-off's 74.780 mW within 0.6%. Sign-off
counts every partition with the 15.514 mW of the partition's own run,
where the four instances average 15.410 mW. The K = 1 dwell is the
busiest phase. The block draws 102.7 mW there, about 86 mA at 1.20 V and
1.38 times its mean over the workload, for the whole dwell (535 us on the
bench). In the wait it draws 31.7 mW, of which the clock trees and gates
take 10.1 mW, so the block's current changes by about a factor of three
between a wait and a K = 1 dwell.

9 Spare cells
=============

Both levels hold clusters of spare cells for changes in metal only. The
clusters stand on a triangular grid of 170 um over the standard-cell
rows, each moved to the nearest free site of two rows, and a cluster is
added wherever a row location is still farther than 100 um from one. They
are fixed before detailed placement, stay out of every macro's keep-out,
and are left out of the scan chains and the clock trees. Every spare
instance is named ``spare_N_FUNCTION_K``. The clusters are given in the
following table, from ``make check-floorplan-subband`` and ``make
check-floorplan-top`` on the release build.

===========  ========  ===========  ==========================  ====================
Level        Clusters  Spare cells  Farthest row location (um)  Utilization, without
===========  ========  ===========  ==========================  ====================
acq_subband  30        540          99.8                        56.1%, 54.7%
acq_top      52        936          99.7                        54.1%, 52.7%
===========  ========  ===========  ==========================  ====================

Each cluster holds the cells of the following table at drive 1 or 2. Four
tie-low cells hold every input, at most eight to a cell, the flip-flop's
clock and reset included, so the flip-flop is held in reset. Outputs are
left open, and the antenna diode's pin is free.

=====================  =====  ==========================================
Cell                   Count  Use
=====================  =====  ==========================================
sg13g2_inv_2           2      inverter
sg13g2_nand2_2         2      2-input NAND
sg13g2_nor2_2          2      2-input NOR
sg13g2_and2_2          1      2-input AND
sg13g2_or2_1           1      2-input OR
sg13g2_mux2_1          1      2-input mux
sg13g2_xor2_1          1      2-input XOR
sg13g2_a21oi_1         1      AND-OR-invert
sg13g2_o21ai_1         1      OR-AND-invert
sg13g2_dfrbp_1         1      flip-flop with asynchronous reset
sg13g2_antennanp       1      antenna diode for a new branch
sg13g2_tielo           4      holds the inputs low
=====================  =====  ==========================================

A change in metal only is made on the routed top as release 1.3.1 was
(section 14.9). The top's abstract is blocked whole (section 11), so
such a change leaves it unchanged.

10 Corridor
===========

10.1 Use and abstracts
----------------------

The north row's buses climb to TopMetal1 in the band, cross the south
row in a corridor above the port region of each south-row partition,
from x = 0 to 756.0 um over P0 and from x = 1,512.0 to 2,268.0 um over
P1, and drop onto their pins through via stacks in the row channel.
core_clk reaches the north row the same way. The floorplan check of the
release build finds 186 free TopMetal1 tracks over P0 and 187 over P1
for the 128 wires of each north-row partition, a use of 69% and 68%
against a limit of 75%.

The partition's abstract, which the top's layout reads, blocks TopMetal1
everywhere outside the corridor and, inside it, at the partition's straps
widened by the layer's spacing of 1.64 um. It is written from the
partition's final layout. No signal of the partition uses Metal5 under
the corridor. The top's hand-off abstract, by contrast, is blocked whole
on every layer from Metal1 to TopMetal1 (section 11), so the chip sees no
corridor and places nothing of its own over the block below TopMetal2.

In the hand-off GDS of release 2.2, TopMetal1 covers 33.2% of the
corridor over P0 and 33.2% over P1, measured by ``make
corridor-density`` over x = 0 to 756.0 um of each south-row instance and
its full height. The partition's straps take 5.8% of it and the top's
shapes 28.2%, of which 0.9% lie on the straps (the top's via landings),
so the top adds 27.4%. ``make corridor-density`` is no step of ``make
signoff`` and was not run on the release build of release 2.3.

10.2 Coupling bound
-------------------

The top's TopMetal1 wires in the corridor run over the south row's own
wires, and the capacitance between them is in neither level's
extraction. The partition is extracted without the top's wires above it,
and the top without the partition's wires below. Flat timing reads the
same two extractions, so it does not cover this coupling. The partition's
timing covers it instead, with a bound on the added capacitance from a
field solution of the kit's layer stack. The partition's ECO stage sizes
cells against that bound to a setup margin of 0.70 ns and keeps 0.15 ns
of hold, and ``make corridor-coupling`` times the routed partition with it
in both modes at both corners. The margin of 0.70 ns also holds the
further 0.32 ns of the bound that fill took from the longest multiply
of a first layout of release 2.2.

The bound rests on three properties of the electrostatic field, which
follow from the maximum principle. The coupling between two conductors
can only rise when one of them grows, so the top's wires, whatever tracks
they take over the corridor, couple to a partition wire at most as a
TopMetal1 plane over the whole corridor does. It can only fall when
another conductor at a fixed potential is added, so the partition's
other wires, the cells and the straps are left out. And a net couples at
most as the sum of any pieces that cover its wire, each taken alone.
Floating metal can raise the coupling and is outside this argument, with
one exception: fill on TopMetal1 in the corridor lies inside the plane
and is covered, while floating fill on the lower layers over the
partition is not (section 10.3). The bound of a net is therefore the sum,
over the pieces of its wire under the corridor, of the coupling of one
piece alone under a TopMetal1 plane, with the substrate as the only other
conductor.

``scripts/field_coupling.py`` finds that coupling per um by solving
Laplace's equation on the cross-section of one long wire under the plane,
with the heights and permittivities of the kit's interconnect stack, for
each layer from Metal1 to Metal5 and for widths from 0.16 to 2.00 um, on
a 0.02 um and a 0.01 um grid, taking the finer figure plus their
difference. Each end of a wire takes 1.58 um more, twice the largest
figure of a three-dimensional solution on a 0.05 um grid. The table is
``scripts/corridor_field.table`` (``make corridor-field`` writes it
again). Its figures for a 0.20 um wire are given in the following table,
at nominal capacitance and before the Miller factor.

======  ==================  ==================
Layer   Gap to TopMetal1    0.20 um wire
        (um)                (fF/um)
======  ==================  ==================
Metal5  0.85                0.0826
Metal4  1.88                0.0547
Metal3  2.91                0.0394
Metal2  3.94                0.0286
Metal1  4.93                0.0188
======  ==================  ==================

The top's wires are taken to switch against the partition's net, which
doubles the capacitance (Miller factor 2). The check reads the
partition's final DEF and its sign-off parasitics at each corner. The
rectangles of every signal and clock net under the corridor are joined
where they lie on one track of one layer and touch, and each piece takes
the table's figure for its layer and width times its length inside the
corridor plus the two ends. The bound is scaled as the extraction scales
its corner (1.12 times nominal at the slow corner, 0.88 at the fast one)
and added in a copy of the parasitics, as capacitance to ground at the
net's pin nearest to each piece.

A clock net under the corridor can see the top's wires switch against
the launching edge and with the capturing edge a cycle later, so each
check also loses the rise of its own capture clock. The setup bound is
the setup slack with the bound on every net, less the rise of the early
capture clock. Hold is least when the top's wires switch along with the
partition's nets (Miller factor 0), so the hold bound is the hold slack
without the bound, less the rise of the late capture clock. The check
fails when either bound is below zero in any mode or corner, when no net
lies under the corridor, when the table has no figure for a layer or
width that the layout holds, or when an input cannot be read.

The figures of the release build are given in the following table, for
the 12,911 nets under the corridor, with the capacitance at the corner
of each row.

=====  ======  ==================  ===============  ================  =================  ===============
Mode   Corner  Largest added (fF)  Setup with (ns)  Setup bound (ns)  Hold without (ns)  Hold bound (ns)
=====  ======  ==================  ===============  ================  =================  ===============
func   slow    81.8                +0.667           +0.411            +0.478             +0.234
func   fast    64.3                +2.918           +2.832            +0.146             +0.074
shift  slow    81.8                +27.064          +26.827           +0.478             +0.234
shift  fast    64.3                +28.643          +28.557           +0.146             +0.074
=====  ======  ==================  ===============  ================  =================  ===============

Both bounds are met in both modes at both corners. The least margins are
the setup bound in func at the slow corner, at a product register of the
butterfly's multiplier, and the hold bound at the fast corner, at the
lag_data[24] port. The largest addition falls on the partition's clock
net behind its input buffer, whose pin lies under the corridor. The
wire under the corridor and the bound it takes at the slow corner, with
the Miller factor, are given by layer in the following table (same run).

======  ===========  ======  ==========
Layer   Length (um)  Pieces  Bound (fF)
======  ===========  ======  ==========
Metal4  125,264.5    6,273   17,780.3
Metal3  259,490.1    28,626  30,871.5
Metal2  157,823.9    57,999  21,899.2
======  ===========  ======  ==========

The bound rests on three assumptions: the Miller factor of 2 for every
top wire, the ends taken at twice a coarse three-dimensional solution,
and the kit's typical stack, whose capacitance is scaled to the corners
as the extraction scales its own. An extraction of the top's wires over
the partition with the kit's rules (``make corridor-extraction``) gives
far less than the field solution and is a lower estimate only, so it is
not run by ``make signoff`` and covers nothing.

10.3 Fill
---------

Each level carries its own metal fill, drawn by the layout's fill stage
after its ECO stage into the level's top cell of the merged GDS, on the
kit's filler datatype (22). The hand-off GDS, the sign-off runs' DRC and
LVS and the kit's DRC on the merged layout all read the filled layout.
The chip must add no fill of its own inside the block, because the top's
abstract blocks Metal1 to TopMetal1 whole and fill drawn into the
block's GDS would go untimed. The fill's rules and keep-outs are given in
the following table.

=====================  ==========================  ============================================
Item                   Metal1 to Metal5            TopMetal1
=====================  ==========================  ============================================
Shapes                 squares of 5, 3, 2, 1 um    squares of 8 and 5 um
Space to metal         0.42 um                     3.0 um
Space between fill     0.42 um                     3.0 um
Space to the outline   0.42 um                     3.0 um
Space to TRANS         1.0 um                      1.0 um
Corridor               filled                      none in it or within 4.9 um of it
SRAM outline           none on Metal1 to Metal4,   filled
                       0.42 um around it
Partition outline      none from the top, within   none from the top, within 3.0 um
                       0.42 um
Clock nets             2.0 um on the net's layer,  as on Metal1 to Metal5
                       1.0 um above and below
=====================  ==========================  ============================================

TopMetal2 carries no fill, because the layer belongs to the chip. A chip
wire that keeps its own space to the block's outline therefore keeps the
filler's space too. Each 50 um tile of a layer is filled up to a target
density (Metal1 40%, Metal2 50%, Metal3 45%, Metal4 40%, Metal5 45% and
TopMetal1 40%) where the rules leave room, and a tile that already holds
that much metal gets none. The fill keeps a wider space from every clock
net, because fill on a clock tree moves the capture edges late, which
costs hold, and moves the reference of the port budgets with them. In
the first filled layout the flat hold margin fell to -0.018 ns (run
record fill_closure_1). A path that misses the corridor bound with fill
can have its nets listed with the partition's settings, and the fill
then keeps the same space from them. Release 2.3 lists none. No layer
is thinned as a whole. The partition's fill under the corridor is held
at the same tile targets as elsewhere, which the windows over the
corridor need (section 10.4).

Sign-off's extraction reads the database, and it gives the same
parasitics with the partition's fill (132,285 shapes of a working run)
carried in the database as without them (run record fill_closure_1). The fill is
therefore timed from copies of the routed levels (section 10.6).

10.4 Density
------------

The kit's density rules are read on the merged, filled block. The deck
places its 800 um windows at 400 um steps from the layout's own corner,
but on the chip they fall on the block at the chip's phase. The window
rules of Activ and Metal1 to Metal5 are therefore measured with the
window slid over the merged block in steps of 50 um, and every window
that lies inside the block is judged. A window on the chip that lies
between two of these steps shares all but two strips of 800 x 50 um or
less with its nearest measured window, one added and one removed, each
6.25% of its area. Release 2.1's merged layout measured at 10 um steps
(17,760 windows a layer) gave each layer's least window within 0.34
points of its figure at 50 um steps, so a layer at the aim of 27% on
Metal1 to Metal5 stays over the deck's 25% at any phase with more than
a point to spare. Release 2.3 was not measured at 10 um steps. The least
window of each layer on the release build is given in the following
table, with its lower left corner in the block.

=========  ========  ===============  =========  ===============  ==========
Layer      Windows   Least (%)        At (um)    Greatest (%)     Bound (%)
=========  ========  ===============  =========  ===============  ==========
Activ      782       32.95            750, 300   36.47            25 to 65
Metal1     782       34.43            0, 150     38.69            25 to 75
Metal2     782       25.18            1200, 0    37.41            25 to 75
Metal3     782       28.69            1400, 0    41.79            25 to 75
Metal4     782       33.70            1450, 0    45.12            25 to 75
Metal5     782       35.03            700, 50    43.83            25 to 75
=========  ========  ===============  =========  ===============  ==========

Every window lies within its bounds. Metal2 misses the aim of 27% in 25
windows, the least over the band's middle, between the two pairs of
SRAMs, where the top's logic and its clock trees crowd Metal2 and the
SRAMs' own Metal2 fills only part of their area. Its least window keeps
only 0.18 points over the bound at 50 um steps, less than the 0.34
points by which release 2.1's least windows fell between the 50 um
steps. A window of the chip at another phase can therefore fall under
25% on Metal2 over the band's middle, and the chip must check the
block's Metal2 windows at its own phase. The deck has no window rule on
GatPoly. At the deck's own phase the measurement agrees with the deck's
markers. The partition is shorter than a window, so it has no window of
its own, and its windows are judged in the merged block, which holds
four copies.

The deck's global rules are given in the following table for the merged
block and the partition alone.

=======  =========  ======  =========  =============
Rule     Layer      Bound   Block (%)  Partition (%)
=======  =========  ======  =========  =============
M1.j     Metal1     >= 35   36.26      35.97
M2.j     Metal2     >= 35   31.67      31.46
M3.j     Metal3     >= 35   35.29      35.80
M4.j     Metal4     >= 35   39.86      40.37
M5.j     Metal5     >= 35   38.91      40.26
TM1.c    TopMetal1  >= 25   27.08      19.55
TM2.c    TopMetal2  >= 25   0.00       0.00
=======  =========  ======  =========  =============

The global density is a rule of the whole chip. The block's figures are
its share of the chip's average, and the chip's own area decides the
rule. Metal1, Metal3, Metal4, Metal5 and TopMetal1 pass on the block.
Metal2 stays at 31.67%, because the block's fill reaches no further on
it: its tiles already hold routing and clock keep-outs where free, and
the SRAMs obstruct it. The partition's TopMetal1 holds no fill over its
corridor, which the merged block makes up. TopMetal2 belongs to the chip.
The upper global bounds (60% on Metal1 to Metal5, 70% on TopMetal1 and
TopMetal2) hold, and the deck's Activ and GatPoly rules pass. Sign-off's DRC checks the top with
its partitions as black boxes, and the partition is shorter than a
window, so the measurement with the kit's deck on the merged GDS (``make
fill-density``) stands in for a density check at sign-off.

10.5 Floating fill
------------------

The fill shapes are floating metal, which the extraction cannot take.
Each routed level is therefore extracted twice, once unfilled and once
with every fill shape drawn as a wire of VSS. Late paths are timed on a
bound formed from the two, and early paths on the unfilled extraction.
A setup check thus takes its data and launch clock on the bound and its
capture clock unfilled, and a hold check takes them the other way round.

The bound for setup is derived first for one fill shape F between a net
A and its neighbour B. F has the partial capacitances C_AF and C_BF to
the two nets and C_F0 to ground, and A keeps C_A0 to ground and C_AB to
B, all extracted with F in place. F keeps its charge, so when A moves by
dV and B by k dV, F moves by (C_AF + k C_BF) dV / S. The capacitance that
A sees is then::

   S      = C_AF + C_BF + C_F0
   C_A(k) = C_A0 + (1 - k) C_AB + C_AF ((1 - k) C_BF + C_F0) / S

where k is 0 with B held, 1 with B switching the same way and -1 with B
switching the opposite way. The term of F is C_AF (C_BF + C_F0) / S with
B held, C_AF C_F0 / S with B switching along and C_AF (2 C_BF + C_F0) / S
against it. The first is below C_AF and the last below 2 C_AF. Grounded,
F adds exactly C_AF.

The same holds for any number of nets and shapes. Each shape's potential
is the mean of the potentials around it, weighted by their capacitances
and with ground at zero, so no shape moves further than the largest swing
of a net. A node therefore sees at most twice its capacitance to the fill,
which is the Miller factor M = 2 of the coupling bound (section 10.2). The
bound for setup is, node by node::

   C_setup = C_0 + M C_fill

where C_fill is the node's capacitance to the fill and C_0 the rest of
its capacitance to ground, both extracted with the fill grounded. The
coupling capacitors keep their values from the same extraction and are
counted as the timer counts every coupling.

For early paths the nets are held at fixed potentials. The field then
takes the least energy of all the fields that meet those potentials. A
floating shape forces the field to be constant over its volume, which can
only raise that least energy, so it raises the capacitance matrix of the
nets in the positive semidefinite sense. The argument holds for each
piece of a wire as for a whole net. The capacitance of every node with
its neighbours held is therefore at least its unfilled value, and the
unfilled extraction is not optimistic for hold. Note that the timer
counts each coupling capacitor with the neighbour held, with or without
fill. A neighbour that switches along with a net takes that coupling
away, and floating fill raises the coupling between two nets by at most
C_AF C_BF / S.

The extraction with the fill grounded reports C_0 + C_fill for each node,
and C_0 lies below the unfilled capacitance C_u by the part that the fill
screens from the substrate. The bound is formed from the two extractions
capacitor by capacitor as::

   C = C_u + M max(0, C_g - C_u)

where C_g is the grounded figure. This equals C_setup where the fill
screens nothing from a node. Where it screens, the rule falls short of
C_setup by up to (M - 1)(C_u - C_0), and it can then fall short of the floating
capacitance when the fill follows a neighbour that switches against the
node. A coupling capacitor keeps its unfilled value, which is never below
its grounded one. Fill under a wire screens it from the substrate along
that length, so the case is common. C_setup can be formed directly only
from an extraction that reports C_fill apart from C_0, for example with
the fill drawn as a net of its own.

``tests/fill/floating_model.py`` works two such cases exactly and runs
the rule on a pair of small parasitics files written from them. In the
first, F lies between the two wires and screens only part of their
coupling. In the second, F lies under an edge of A, screens 0.10 fF of
its capacitance to the substrate and lies close to a wide B. Their
capacitances are given in the following table, in fF.

==========  =====  =====  =====  ================  ================  ================
Case        C_AF   C_BF   C_F0   C_A0              C_B0              C_AB
                                 unfilled, filled  unfilled, filled  unfilled, filled
==========  =====  =====  =====  ================  ================  ================
Beside      0.20   0.60   0.20   1.00, 1.00        1.00, 1.00        0.32, 0.30
Screened    0.20   1.50   0.30   1.00, 0.90        1.00, 1.00        0.20, 0.20
==========  =====  =====  =====  ================  ================  ================

In both cases the floating shape raises the capacitance matrix over the
unfilled one, as a layout must. The capacitance that A sees is given in
the following table, in fF, unfilled, with F floating, from C_setup and
from the rule at M = 2.

==========  =========  ========  ========  =======  =====
Case        B          Unfilled  Floating  C_setup  Rule
==========  =========  ========  ========  =======  =====
Beside      held       1.32      1.46      1.70     1.72
Beside      same way   1.00      1.04      1.40     1.40
Beside      opposite   1.64      1.88      2.00     2.04
Screened    held       1.20      1.28      1.50     1.40
Screened    same way   1.00      0.93      1.30     1.20
Screened    opposite   1.40      1.63      1.70     1.60
==========  =========  ========  ========  =======  =====

As an example, with B opposite in the second case S is 2.00 fF and A
sees 0.90 + 2 x 0.20 + 0.20 x (3.00 + 0.30) / 2.00 = 1.63 fF, while the
rule gives 1.00 + 2 x 0.10 + 2 x 0.20 = 1.60 fF. C_setup bounds the
floating capacitance in every case, and the unfilled figure stays under
it with B held. The rule falls 0.03 fF short in the second case with B
opposite, within the 0.10 fF that F screens. With B switching the same
way, A sees 0.93 fF against 1.00 fF unfilled, a case that the timer
leaves out with or without fill. B is checked in the same way. At M = 1
the check fails, because A would then see 1.84 fF from the rule and
1.80 fF from C_setup in the first case with B opposite, against 1.88 fF
floating.

10.6 Timing with fill
---------------------

Each level is extracted as sign-off extracts it twice, unfilled and with
every fill shape drawn as a wire of VSS. The top's extraction sees each
partition only as its abstract, so its wires over a partition, the
corridor's TopMetal1 wires and core_clk to the north row among them, see
nothing below. Its extraction with fill therefore also holds a grounded
sheet on Metal5 over each partition's outline, the closest conductor that
can lie under them, which bounds their capacitance to the partition's
fill and wiring. Late paths are timed on the bound of section 10.5 and
early paths on the unfilled extraction, at the three corners and in both
modes, for each level alone, flat over both levels, for the corridor
bound of section 10.2, which adds its bound to the partition's parasitics
with fill, and for clock skew, insertion, clock-path transition and lane
skew. Each level alone is timed in OpenSTA, the timer of sign-off and of
the hand-off read-back, in one session for each level, mode and corner.
The checks across the final layouts (flat timing, the corridor bound,
clock skew, transition and lane skew) are timed in the router's timer.
The least margins are given in the following table, in ns, for the
unfilled layouts and with fill. Each least setup margin lies in func at
the slow corner and each least hold margin at the fast corner.

===============================  ========  ========  ========  ========
Check                            Setup     Setup     Hold      Hold
                                 unfilled  fill      unfilled  fill
===============================  ========  ========  ========  ========
acq_subband alone                +1.319    +1.220    +0.154    +0.148
acq_top alone                    +0.462    +0.375    +0.077    +0.075
Flat timing                      +0.432    +0.374    +0.077    +0.076
Flat, across partition edges     +1.689    +0.987    +0.246    +0.236
Corridor bound of the partition  +0.455    +0.139    +0.074    +0.075
===============================  ========  ========  ========  ========

Every margin stays positive with fill, with the constraints'
uncertainties in, and the corridor bound keeps more than its 0.05 ns of
hold (+0.075 ns). The least setup margin is the corridor bound's, at
+0.139 ns, at a result register of the product's code multiplier. The
least hold margins are +0.075 ns, the top's alone at the fast corner at
a data input of the accumulator's SRAM bank 3 and the corridor bound's
at the fast corner. Flat timing keeps +0.076 ns. No net is kept clear of
the fill beyond the clock nets in this release (section 10.3). Flat
timing reads the hand-off constraints, which are themselves measured
with fill. Clock skew with fill is 0.421 ns at the slow corner against
0.430 ns unfilled, because fill lies further from the clock nets than
from the rest, and the worst clock pin's transition is 0.260 ns against
0.253 ns unfilled (section 2).

The top's corridor wires over the partitions see the grounded sheet. The
sheet lies closer under them than the partition's fill does, so their
capacitance is a bound, and the top alone and flat timing carry it, the
clock net to the north row's partitions among them.

Each level alone is timed in OpenSTA because the router's timer reads
the top's output ports low (run record timer_compare). The constraints
set every core_clk port against the register whose clock arrives nearest
the mean (``-reference_pin``) and define an output's -max delay from
that register's late arrival and its -min delay from its early one.
OpenSTA follows that definition at inputs and outputs alike. The
router's timer does so at inputs, but at an output it takes the
register as a capture clock, with its early arrival for setup, its late
one for hold, and credit for the clock path that it shares with the
launching register. It thus read release 2.1's output ports 0.09 ns
lower in func at the slow corner, and the scan outputs, whose partitions
share less of the tree, 0.15 to 0.19 ns lower. The reference register
stands for the chip's clock at the receiving end, which shares no cell
with the block's launching path, so that credit has no physical basis.
At the inputs OpenSTA is 20 ps pessimistic, because it counts the slew
of the core_clk mux's select arcs, which scan_mode holds constant, into
the late slew at the mux output. The netlist of the timing with fill
keeps the antenna diodes, whose capacitance OpenSTA would otherwise
drop. With the port delays written as numbers, as in the hand-off
constraints that flat timing reads, the two timers agree within the
mux's 17 to 21 ps.

10.7 The next change in metal only
----------------------------------

A change in metal only keeps the base's fill. The routed top is patched
as in section 14.9, and the patched DEF is streamed to GDS as the flow
streams the base. That merge holds no fill, so the fill is taken from the
base's filled GDS and judged again against the patched layout, with the
keep-outs and tile targets of the base's fill stage (section 10.3). The
keep-outs around the clock nets are read from the patched DEF. The
following rules apply:

* A fill shape that overlaps the space to metal or to a keep-out of its
  layer is removed. A shape that stands exactly at its space from the new
  wiring stays.
* Metal1 to Metal4 are filled again, only in the 50 um tiles that lost
  shapes, up to the tile targets of section 10.3.
* Metal5 and TopMetal1 keep the base's fill as it is, because the change
  routes on Metal2 to Metal4 and touches no via above Via3.

The layout's own fill stage must not be run on the change, because it
redraws the fill on every layer, Metal5 and TopMetal1 included.
Sign-off's frozen items compare the database, which holds no fill, so
only the mask comparison shows that those layers and their fill are
unchanged.

The steps follow ``make -f flow/metal_eco.mk metal-eco`` and are targets
of the same makefile, given in the following table. METAL_ECO_WORK names
the change's work folder and METAL_ECO_BASE_GDS the base's filled GDS of
the top.

======================  ======================  ============================================
Step                    Target                  Result
======================  ======================  ============================================
Merge and fill          ``metal-eco-fill``      the change's GDS with fill, its fill shapes
                                                and their count by layer (kept, removed,
                                                new)
Masks                   ``metal-eco-masks``     the masks that changed against the base,
                                                and the fill shapes of the top by layer
Density and timing      ``metal-eco-measure``   the fill check, density windows, parasitics
with fill                                       and timing with fill of sections 10.4 and
                                                10.6, on the change
======================  ======================  ============================================

The mask comparison counts each filler datatype (22) with the drawing of
its metal, because the two are written to one mask. It fails when a
child cell or anything inside a partition or SRAM outline changes, and
when any layer changes other than Metal1 to Metal4 and Via1 to Via3. The
fill of the top cell is also counted shape by shape for each layer, as
kept, removed and added.

The density and the timing with fill are measured on the change through
a build folder of links, which holds the change's top and the base's
partition and views, since the change leaves those as they are. Flat
timing reads the hand-off constraints of METAL_ECO_HANDOFF, which are the
base's until the change's own hand-off views are written. Every step of
the measurement runs even after one has failed.

The steps were tried on a copy of an interim routed and filled top of the
working build, before the fill's final rules, with three wires drawn into
its GDS in place of a change's wiring. Its figures are not those of the
release build. Each is a 120 um
Metal3 run joined by a Via2 to a 40 um Metal2 run, in the band between
x = 1,004.95 and 1,330.54 um. The fill shapes of the top are given in the
following table.

=========  ==========  =======  =====  =========
Layer      Base        Removed  Added  Mask
=========  ==========  =======  =====  =========
Metal1     12,300      0        0      unchanged
Metal2     47,640      16       0      changed
Metal3     35,261      79       19     changed
Metal4     62,598      0        0      unchanged
Metal5     42,901      0        0      unchanged
TopMetal1  3,332       0        0      unchanged
=========  ==========  =======  =====  =========

Every removed shape lay within 0.42 um of a drawn wire, and every base
shape that did was removed. The added shapes lie in the tiles that lost
shapes, and none stands within its space of metal or of other fill. Via2
is the only other mask that changed, and the fill check passes on the
top. The same steps on the base's own DEF, with no wire drawn, give a
GDS equal to the base's and no changed mask. With one Metal5 fill shape
removed and another moved by 0.5 um in a copy of the result, the mask
comparison fails with ``Metal5 drawing + filler changed, which the
change may not alter``.

The wires were drawn into the GDS only, so the extraction saw the
changed fill but not the wires. Against the base, the capacitance of 132
of the top's 23,241 nets moved, by 4.8 fF at the most, and every figure
of the timing with fill stayed the same to 1 ps. The least slid Metal2
window, whose lower left corner is at (1,200, 0) um, moved from 23.68% to
23.69%.

11 Hand-off views and the timing model
======================================

11.1 Port budgets
-----------------

The block's SDC places each port budget against the mean clock arrival
at the registers, except for the lanes, which are timed against their
forwarded clock at the pin on both edges. The budgets are given in the
following table, in ns, minimum to maximum.

=======================  =====  ===========  ==============  =================
Ports                    Mode   Clock        Input delay     Output delay
=======================  =====  ===========  ==============  =================
l1_data, l5_data         func   lane clock   3.0 to 9.862    ..
trk_*                    func   core_clk     ..              0.0 to 3.7
cmd_*, rpt_*             func   core_clk     0.0 to 4.1      0.0 to 4.1
scan_in, scan_out        func   core_clk     0.0 to 4.3      0.0 to 4.3
scan_in, scan_out        shift  scan_clk     0.0 to 10.0     0.0 to 10.0
resets, lanes, links     shift  scan_clk     0.0 to 10.0     0.0 to 10.0
trk_*                    shift  scan_clk     ..              0.0 to 10.0
=======================  =====  ===========  ==============  =================

Outside the block the SDC assumes an ``sg13g2_buf_4`` driving every
input, clock inputs included, a load of 20 fF on every output, 5% early
and late derates, and setup uncertainty of 0.25 ns on core_clk and
scan_clk and 0.5 ns on the lane clocks, with 0.05 ns for hold. In func
the chain steps between scan flops are bounded to 8.5 ns, and in shift
the functional data inputs of the scan flops are cut.

11.2 Views and read-back
------------------------

``make views-top`` writes the views into one folder from the routed
databases of both levels and the timing with fill of section 10.6: late
paths on the setup bound of the fill, early paths on sign-off's unfilled
parasitics. ``make handoff-check`` reads each of them back in a fresh
session. The folder's
README names the commit that made it, the libraries of every corner and
the estimates. The views are listed in the following table.

==============================  ==================================================
File                            Contents
==============================  ==================================================
acq_top.gds                     layout with the SRAMs and the four partitions
                                merged, one top cell, no empty cell
acq_top.lef                     abstract with pins, their layers, supply pins and
                                one blockage over the block on each layer
acq_top_MODE_CORNER.lib         timing model, func at slow, typ and fast, shift at
                                slow and fast, each written in a session of its own,
                                its hold at the input ports raised to the netlist's
acq_top.MODE.CORNER.sdc         stand-alone constraints of the same modes and
                                corners, port delays written as numbers
acq_top.v, acq_subband.v        netlists of the routed top and partition, with
                                their antenna diodes
acq_top_CORNER.spef             parasitics of the top at slow, typ and fast, the
                                setup bound with fill, for late paths
acq_top_CORNER.min.spef         sign-off's unfilled parasitics of the top, for
                                early paths
acq_subband_CORNER.spef         the same two sets for the partition
acq_subband_CORNER.min.spef
acq_subband_CORNER.lib          the partition's timing views, which time the top's
                                netlist
==============================  ==================================================

The abstract holds 135 signal pins against the 135 ports, VDD and VSS on
TopMetal1, and one blockage on each layer from Metal1 to
TopMetal1 over the whole block. Only the pins, the supplies and the size
shape it, so a later change in metal only leaves it unchanged. The
read-back fails on an abstract with one of those layers open (``make
handoff-check-broken``). The GDS holds 349 cells under the top cell
acq_top, none empty and none undefined.

Every timing view reads the kit's own cell library, revision 0.1.4, and
the kit's SRAM Liberty, whose fast view is characterized at -55 C beside
cells at -40 C. The hand-off SDC of each mode and corner writes the port
delays as numbers. Each holds the budget plus the mean late arrival for
a -max input delay and the budget less it for a -max output delay, with
the early arrival for -min. The mean arrivals used are given in the
following table, measured on the routed top of the release build with
the timing with fill (late arrivals on the bound, early ones unfilled),
over the top's 3,948 core_clk registers in func and its 4,116 registers
in shift, with the 5% derates.

=====  ======  ========  =========  ==========
Mode   Corner  Clock     Late (ns)  Early (ns)
=====  ======  ========  =========  ==========
func   slow    core_clk  2.2829     1.9655
func   typ     core_clk  1.4307     1.2289
func   fast    core_clk  0.9429     0.8063
shift  slow    scan_clk  2.5158     2.1458
shift  fast    scan_clk  1.0389     0.8835
=====  ======  ========  =========  ==========

The read-back times
the netlist with its parasitics and the hand-off SDC, and the timing
model alone with the same SDC. It holds the port-path slacks of the
netlist to within 15 ps of the timing with fill, the top alone with the
project's constraints in the read-back's own timer, and the port slacks
of the model to within 20 ps of the netlist's. It shows sign-off's
unfilled port slacks beside them, with the difference. It also fails wherever the model's hold
slack at an input port exceeds the netlist's by more than 0.5 ps, arc by
arc, which allows only for the rounding of the slacks. The results of the
release build are given in the following table.

=====  ======  ===========================  =======================  =====================  ====================
Mode   Corner  Views less timing with fill  Model less netlist (ps)  Worst port setup (ns)  Worst port hold (ns)
               (ps)
=====  ======  ===========================  =======================  =====================  ====================
func   slow    +1.9                         -4.2                     +0.374                 +0.495
func   typ     +1.8                         -2.5                     +1.801                 +0.282
func   fast    -2.4                         -2.0                     +2.452                 +0.162
shift  slow    +1.4                         +4.9                     +6.975                 +0.506
shift  fast    +0.8                         -2.9                     +8.598                 +0.187
=====  ======  ===========================  =======================  =====================  ====================

The timing with fill of each level alone, and with it the port slacks
that the read-back holds the views to, is taken in OpenSTA, the timer of
sign-off and of the read-back. The router's timer read release 2.1's
output ports 0.09 to 0.19 ns lower on the same netlist, parasitics and
constraints, because it takes an output delay's reference register as a
capture clock and credits the clock path that it shares with the
launching register. The constraints define the delay from that
register's late arrival for -max and its early arrival for -min, as
OpenSTA takes it (section 10.6, run record timer_compare).

The router's model writer leaves part of the 5% derates out of the hold
tables at the input ports, and it has no setting for it. With the two sets
of parasitics it also writes the early clock-to-output arcs up to 66 ps
early and the late ones up to 20 ps early in the release build. In
release 2.0
the model was up to 17.0 ps optimistic for hold (cmd_data[13]
in func at the slow corner, whose table carried 0.124 ns of the 0.141 ns
that the derates take from that path in the netlist). The left-out part
lies close to the derates of the wires on the path, but it depends on the
parasitics and on how the writer folds the wires into its tables, so it
is measured and not derived. ``make views-top`` raises each model's hold
tables after writing it, as follows:

1. The hold slack of every arc of every input port (data edge at the
   port, clock and clock edge) is timed in the netlist with its
   parasitics and in the model, with the same SDC and the read-back's
   timer.
2. Each arc is timed with the SDC's driving cell and again with ramps of
   0.02 ns and 0.3 ns on every input, clocks included, because the chip
   drives the ports with its own cells.
3. The hold table of each arc is raised by the largest excess of the
   model's slack over the netlist's, rounded up to 1 ps. No hold table
   is lowered.
4. The early clock-to-output arc of each output port is moved by the
   difference of the model's hold slack from the netlist's, rounded down
   to 1 ps, and the late arc raised by the excess of its setup slack,
   rounded up.
5. The raised model is timed again, and must nowhere be optimistic.

A comment line ahead of the library group names the generator and the
largest raise. The ports under path exceptions below are left out of the
raise and of the read-back's hold rule. In the release build every input
port outside them was raised, by at most 22 ps in func at the slow corner
(cmd_data[13]) and 21 ps in shift at the slow corner (scan_in[5]). The
read-back then found the model's hold slack at no input arc above the
netlist's (at most 0.0 ps, against the 0.5 ps that it allows for
rounding).

Sign-off times each port against the one register whose clock arrives
nearest the mean, and the hand-off SDC against the mean itself, so the
two differ by that register's offset.

A Liberty model holds no path exception. The ports in the following
table reach their registers under a set_max_delay or false path of the
SDC, so the chip's own constraints must bound them as the block's SDC
does. The read-back does not compare their model slacks.

=====  ============================================================================
Mode   Ports
=====  ============================================================================
func   core_rst_n l1_rst_n l5_rst_n scan_in*
shift  core_rst_n l1_rst_n l5_rst_n l1_data* l5_data* cmd_data* cmd_valid rpt_ready
=====  ============================================================================

The top's RTL is proved equal to its synthesized netlist, with the
partitions as black boxes, by ``make eq-top``, a step of ``make
signoff``, which found them equivalent in the release build. In the
release run of acq_top_lp, sign-off's RTL check leaves 39 of its 13,382
compare points to random cycles, and that proof closes them. The
partition's check leaves 229 of its 5,676 compare points to random
cycles, which ``make eq-subband``, also a step of ``make signoff``,
closes in the same way. The kit's Metal2 to TopMetal1 rules and its
filler tables, run on the merged hand-off layout of the release build by
``make merged-drc``, found no violation. Sign-off's DRC
and LVS groups passed every item at both levels in the release runs, 3
of DRC and 11 of LVS at each level.

12 What the chip must provide
=============================

The chip must provide the following:

* core_clk at 116.622 MHz from the clock generator, with the block's
  insertion of section 2.1 taken into the chip's tree.
* Each lane's data and forwarded clock routed from the front end with
  matched delay, so that the 3.0 ns window of section 3 holds at the
  pins.
* Horizontal TopMetal2 straps over the block at the pitch and offsets of
  section 8.2, or an IR analysis of its own grid, and a static drop of at
  most 3% per rail less the block's share.
* A supply sized for the power of the workload's phases (section 8.4),
  whose current follows the block's activity because of the clock gates,
  and a core_clk driver for the pin's load of section 8.4, which does
  not change with activity.
* Constraints that bound the resets, and the ports of section 11 that
  the timing model leaves unbounded, as the block's SDC does.
* scan_mode static in each mode, scan_clk at up to 25 MHz and low at the
  start of each shift cycle, and the reset pins high in shift.
* Reset pulses of at least the lengths of section 6.
* No shape of its own on Metal1 to TopMetal1 over the block, and no fill
  of its own inside the block, which carries its own (section 10.3).
* Its own TopMetal2 fill and the chip's global density, of which the
  block's figures in section 10.4 are a share, and DRC inside the kit's
  SRAMs, which the block's checks leave out.
* A check of the block's Metal2 windows at the chip's own phase, because
  the least window measured at 50 um steps keeps only 0.18 points over
  the bound (section 10.4).
* The kit's 1.8 um between a well of the chip and the block's outline is
  not needed. No shape of the block leaves its outline, and the row-end
  cells' NWell stands at least 2.13 um inside it (section 1).

13 Not run and estimates
========================

The following figures rest on estimates or leave something out:

* The SRAMs enter the parasitics and the abstract as their LEF abstracts,
  and are timed by the kit's Liberty views. Paths through an SRAM are
  estimates, and at the fast corner their SRAM arcs come from -55 C.
* The top times each partition by its timing views, so the scan_out
  ports, whose paths start in a partition, rest on those views. The
  core_clk figures of section 2.1 are flat and read the partitions' own
  parasitics.
* The IR figures assume the chip's TopMetal2 straps of section 8.2.
* The tracking latency runs carry no delays and move the lane clock edges
  only, not the data.
* The coupling between the corridor's wires and the south row is covered
  by a bound (section 10.2) that takes no shielding by the partition's
  own wires and a Miller factor of 2. Its ends come from a coarse
  solution in three dimensions, taken twice.
* The timing with fill (section 10.6) rests on the bound of floating fill
  of section 10.5, which falls short where the fill screens a net from
  the substrate, and on a grounded sheet for the top's wires over the
  partitions. Each level alone is timed in OpenSTA. The checks across
  the layouts run in the router's timer, whose readings at the
  partition's output ports under the corridor bound were not compared
  with OpenSTA's (run record timer_compare).
* The density of the chip's own windows over the block between the
  measured 50 um steps is not measured. It is covered by the aim of 27%
  on every layer but Metal2, whose least windows lie under the aim
  (section 10.4).
* ``make corridor-density`` was not run on the release build, so the
  TopMetal1 cover of the corridor in section 10.1 is that of release
  2.2.
* Sign-off's DRC at the top treats the partitions as black boxes, and
  LVS treats the SRAMs and, at the top, the partitions as black boxes.
  DRC does not look inside the kit's SRAMs. In the release runs
  sign-off's DRC left out the kit's extra rules, as it does for a
  release of over 10,000 cells, and ran 590 rules at each level.
* The power of section 8.4 counts no glitches, because its activity
  comes from simulations without delays, and it rests on the workload of
  the bench at the typical corner. The SRAMs' power comes from the kit's
  Liberty views.
* The gate checker of section 2.5 covers the 21 gates added in release
  2.2 only, with register lists written by hand.

14 Releases 1.3 and 1.3.1 (half-rate grade)
===========================================

The half-rate releases have the ports, pins by interface, clocks,
resets, scan settings, spare cell contents and corridor method of the
grade, and the sections above describe them where their figures are not
given here. Their partitions run one butterfly every two cycles.

The figures of this section come from the release build of releases 1.3
and 1.3.1, a clean build of commit 7edf61c with the partitions in two
rows of two and spare cells at both levels. Its partition is the layout
of run subband_route_6, its top that of run top_route_20, and release
1.3.1 is that top after the metal-only ECO of section 14.9. The
partition, the top and release 1.3.1 end in SIGNOFF PASS in the release
runs made on that build. The pins, feed points, resets and scan
structure are those of release 1.2 (release build of commit 713e6d2), as
is the analysis of the sign-off skew in section 14.4.

14.1 Block and corridor
-----------------------

The block is a rectangle of 3,009.12 x 1,576.26 um (ratio 1.91), with
partitions of 1,497.00 x 604.80 um. P0 and P1 form the south row at
y = 351.54 um, and P2 and P3 stand north of them at y = 971.46 um. The
channels are 15.00 um between the columns and 15.12 um between the rows,
and the band is 347.76 um tall. The floorplan check of the release build
finds 186 free TopMetal1 tracks over P0 and 187 over P1 for the 128 wires
of each north-row partition, a use of 69% and 68%.

The top's abstract of these releases blocks the layers by the top's own
shapes, not whole. No TopMetal1 fill is placed in the corridor, and the
TopMetal1 density of the merged layout is left to the chip's fill. In
the hand-off GDS of the release build, TopMetal1 covers 33.2% of the
corridor over P0 and 33.2% over P1, measured by ``make corridor-density``.
The partition's straps take 5.8% of it and the top's shapes 28.2%, of
which 0.9% lie on the straps (the top's via landings), so the top adds
27.4%. The top's TopMetal1 wires over the corridor belong to 126 nets,
with 76,263.8 um of wire over P0 and 76,211.4 um over P1.

The pins have the order, sides, layers and positions of section 1.1
(l1_data at y = 161.28 to 168.84 um, trk_l1_sample from 87.78 um,
rpt_valid at 264.18 um), from ``make pin-table`` on the hand-off abstract
of the release build.

14.2 Coupling under the corridor
--------------------------------

The bound of section 10.2 replaced that of release 1.1, a line-over-plane
formula with the whole fringe of each top wire's edges falling on the
partition wire, which gave 0.1395 fF/um on Metal4, 2.6 times the field
solution.

On release 1.1's partition (subband_route_4, release build of 238b654)
this bound still failed setup in func at the slow corner, by 0.255 ns
with the capture clock's rise (``make corridor-coupling`` at commit
9b56eb3 on that build's sign-off run), on paths of the butterfly's and
the product's twiddle generators and multipliers. The
partition's ECO stage therefore runs the check on its own extraction,
reads the parasitics with the bound added at the slow corner, and sizes
cells on them to a setup margin of 0.35 ns, which holds the capture
clock's rise (0.22 ns). Sizing alone keeps every net and so its bound.
The sized cells are then placed and their nets routed again, and the
stage goes on as before.

The figures of the release build are given in the following table, with
the capacitance at the corner of each row. Both
bounds are met in both modes at both corners; the least margins are the
setup bound in func at the slow corner and the hold bound at the fast
corner.

=====  ======  ======  ==================  ==================  ===============  ================  =================  ==============  ===============
Mode   Corner  Nets    Largest added (fF)  Setup without (ns)  Setup with (ns)  Setup bound (ns)  Hold without (ns)  Hold with (ns)  Hold bound (ns)
=====  ======  ======  ==================  ==================  ===============  ================  =================  ==============  ===============
func   slow    12,047  92.3                +0.902              +0.273           +0.078            +0.320             +0.209          +0.082
func   fast    12,047  72.5                +2.791              +2.590           +2.527            +0.074             +0.085          +0.027
shift  slow    12,047  92.3                +26.627             +25.998          +25.811           +0.320             +0.209          +0.082
shift  fast    12,047  72.5                +28.517             +28.315          +28.253           +0.073             +0.085          +0.027
=====  ======  ======  ==================  ==================  ===============  ================  =================  ==============  ===============

The wire under the corridor and the bound it takes at the slow corner,
with the Miller factor, are given by layer in the following table (release
build).

======  ===========  ======  ==========
Layer   Length (um)  Pieces  Bound (fF)
======  ===========  ======  ==========
Metal4  117,068.5    5,898   16,630.7
Metal3  265,144.9    27,396  31,026.9
Metal2  157,585.4    55,451  21,366.4
======  ===========  ======  ==========

The bound still rests on three assumptions: the Miller factor of 2 for
every top wire, the ends taken at twice a coarse three-dimensional
solution, and the kit's typical stack, whose capacitance is scaled to the
corners as the extraction scales its own.

The extraction (``make corridor-extraction``) copies the top's TopMetal1
wires from the top's final DEF over the partition's final layout, once for
each south-row instance, and extracts the result with the kit's extraction
rules. Each partition net's increase over the partition alone, times the

parasitics and timed as for the bound. On the release build the top's
wires added at most 1.74 fF to one net at the slow corner with the Miller
factor (9,547 nets under u_subband1, 9,279 under u_subband0), and no net
came over its bound, which left setup at +0.892 ns in func at the slow
corner against +0.902 ns without the top's wires. Those rules give
the partition's wires no coupling to the top's nets at all, only a small
rise of their capacitance to ground, far below the field solution's
figures (a 100 um Metal4 wire under the plane takes 5.5 fF). The
extraction is therefore a lower estimate, is not run by ``make
signoff``, and covers nothing; the bound covers the coupling.

14.3 Power and IR drop
----------------------

Sign-off assumed the chip straps of section 8.2, with 240 VDD feed points
at the top, 160 VSS points at the top and 160 of each rail in each
partition. Of the top's 240 VDD points, the 40 at y = 340.2 um are each
listed twice, so 200 are distinct. The straps assumed for the south row
run 49.14 um above a top strap of the same rail and those for the north
row 64.26 um above one. The figures of sign-off's static analysis at the
typical corner, with the activity of the bench's workload, are given in
the following table.

===========  =======  ================  ================  =================
Level        Budget   Measured          Power             Run
===========  =======  ================  ================  =================
acq_subband  2.0%     0.087% (1.04 mV)  19.5 mW each      release build
acq_top      1.0%     0.163% (1.96 mV)  95.2 mW, block    release build
===========  =======  ================  ================  =================

The measured drop is that of the worse rail, VDD in the partition and VSS
at the top. The block's power includes the four partitions, each counted
with the 19.5 mW of its own run. The macros, which are the four partitions and the top's four SRAMs,
take 79.2 mW of it (release build).

14.4 Clocks
-----------

The top's tree is balanced to the clock latency of the partitions'
timing views. The insertion and skew of core_clk over the registers of
the top and all four partitions are given in the following table, from
``make clock-skew`` on the sign-off parasitics of the release build, late
arrivals with the 5% derate.

======  =========  =========  ==============  =========  ===============
Corner  Registers  Mean (ns)  Insertion (ns)  Skew (ns)  Skew limit (ns)
======  =========  =========  ==============  =========  ===============
slow    11,000     2.174      2.335           0.313      0.6
fast    11,000     0.910      1.010           0.193      0.6
======  =========  =========  ==============  =========  ===============

No SRAM clock pin arrives later than the flops that capture its read
data, with 0.054 ns of margin at the least at the slow corner and
0.022 ns at the fast corner. The forwarded clocks' insertion from the pin
over all sinks is 0.771 ns (l1_fclk) and 0.763 ns (l5_fclk) at the slow
corner and 0.319 ns and 0.321 ns at the fast corner (``make
lane-skew``). In mode shift the mean arrival of scan_clk at the top's
4,100 registers is 2.064 ns at the slow corner and 0.861 ns at the fast
corner, and the 16 lane flops see scan_clk 0.47 to 0.52 ns ahead of that
mean at the slow corner and 0.21 to 0.23 ns ahead at the fast corner
(top's sign-off run).

In release 1.3's release build the sign-off skew figure is 1.084 ns and
``make clock-skew`` reads 0.313 ns. The sinks and arrivals behind each
were traced on the release build of release 1.2, whose sign-off figure of
0.661 ns is that of scan_clk in mode shift over the top's 4,100
registers, from the lockup latch scan_lockup_0_0 at 1.530 ns to
u_analysis_bank.g_branch[0].real_value[8] at 2.191 ns. The earliest sink
of the core tree arrives at 2.021 ns, so 0.491 ns of the 0.661 ns is the
lead of the forwarded-clock trees and 0.170 ns the spread of the core
tree. The sinks and arrivals behind each figure at the slow corner are
given in the following table (release 1.2).

===============  =====  ========  ===================  =======  ========  ======  ======
Run              Mode   Clock     Sinks                Arrival  Earliest  Latest  Spread
===============  =====  ========  ===================  =======  ========  ======  ======
sign-off         shift  scan_clk  4,100 at the top     midway   1.530     2.191   0.661
sign-off         func   core_clk  3,932 at the top     midway   1.769     1.939   0.170
make clock-skew  func   core_clk  3,932 at the top     late     1.870     2.051   0.181
make clock-skew  func   core_clk  11,000, both levels  late     1.870     2.242   0.372
===============  =====  ========  ===================  =======  ========  ======  ======

14.5 Port timing
----------------

The mean arrivals used by the hand-off SDC are given in the following
table, measured on the hand-off netlist of the release build with
sign-off's parasitics, over the top's 3,932 core_clk registers in func
and its 4,100 registers in shift, with the 5% derates, late and early
apart.

=====  ======  =========  ==========  ===========
Mode   Corner  Clock      Late (ns)   Early (ns)
=====  ======  =========  ==========  ===========
func   slow    core_clk   1.9575      1.7104
func   typ     core_clk   1.2325      1.0717
func   fast    core_clk   0.8238      0.7124
shift  slow    scan_clk   2.2002      1.9274
shift  fast    scan_clk   0.9217      0.7996
=====  ======  =========  ==========  ===========

The worst port slacks of the hand-off views of the release build, read
back on the netlist with its parasitics, are given in the following
table.

=====  ======  ===========  ==========
Mode   Corner  Setup (ns)   Hold (ns)
=====  ======  ===========  ==========
func   slow    +1.0968      +0.4871
func   typ     +2.2816      +0.2747
func   fast    +2.5407      +0.1519
shift  slow    +7.8873      +0.3445
shift  fast    +9.0261      +0.0963
=====  ======  ===========  ==========

The least is the hold slack of scan_in[2] in shift at the fast corner,
and the least setup slack is at scan_in[7] in func at the slow corner.
The views met the read-back's tolerances with 11.9 ps against sign-off
and 17.3 ps between netlist and model at the most, and release 1.3.1's
views with 6.4 ps and 17.3 ps. Release 1.3.1's views are written the
same way from its routed top and sign-off run into ``build/eco/handoff``
(``make views-eco``). Its abstract has release 1.3's 137 pins and size,
and its blockages on Metal1 to Metal4 follow the ECO's wiring.

14.6 Scan
---------

The top has 8 chains of 1,394 to 1,397 shift cycles, each through one
segment of 512 or 513 top flops and two partition chains, and the
partition 4 chains of 441 to 442 (``make scan-flush-top`` and ``make
scan-flush-subband`` on the release build). Chains 0 and 1 pass from the
lane flops into the core tree's flops through one lockup latch each, 2
in all.

14.7 Lane skew and tracking latency
-----------------------------------

The lane skew of the release build is given in the following table, with
the skew as data delay less clock delay (``make lane-skew``).

======  ====  =====  ===========  ===========  =========
Corner  Lane  Flops  Worst late   Worst early  Insertion
======  ====  =====  ===========  ===========  =========
slow    L1    8      -0.386 ns    -0.340 ns    0.771 ns
slow    L5    8      -0.388 ns    -0.336 ns    0.763 ns
fast    L1    8      -0.161 ns    -0.139 ns    0.319 ns
fast    L5    8      -0.160 ns    -0.136 ns    0.321 ns
======  ====  =====  ===========  ===========  =========

The data thus meets its clock 0.412 ns inside the window at the slow
corner and 0.639 ns at the fast corner (0.091 ns and 0.513 ns in release
1.2, before the capture branches).

``make track-latency-final`` ran on the final netlists of the release
build as in section 4. The same bench on the RTL (``make
track-latency``) probes the FIFO reads by name and shows the 4 cycles
directly, but the release build ran the netlists alone. The results are
given in the following table.

==========  =========  =================  ============  ===============
Runs        Jitter     Samples per lane   Stamp check   Pin to port
==========  =========  =================  ============  ===============
8           none       992 to 993         pass          19 cycles
8           0.2 ns     992 to 993         pass          18 or 19 cycles
==========  =========  =================  ============  ===============

All 16 runs passed, and the pin to port delay was constant within each
run.

14.8 Spare cells
----------------

The clusters of the release build are given in the following table, from
``make check-floorplan-subband`` and ``make check-floorplan-top``. Each
cluster holds the cells of section 9.

===========  ========  ===========  ==========================  ========================
Level        Clusters  Spare cells  Farthest row location (um)  Utilization, without
===========  ========  ===========  ==========================  ========================
acq_subband  29        522          98.4                        56.3%, 54.9%
acq_top      55        990          96.4                        53.9%, 52.4%
===========  ========  ===========  ==========================  ========================

14.9 Changes in metal only
--------------------------

A functional change on the routed top is made in metal only as follows.
Release 1.3.1 was made this way.

1. The change is written as a patch of the RTL, the model and the
   testbench in ``eco/``, and the bench is seen to fail on the unchanged
   RTL. ``make eco-source`` applies it to a copy, and ``make eco-synth``
   synthesizes the copy, which is the equivalence reference.
2. ``make eco-base`` compares the rebuilt base with the checksums of
   ``eco/release_1_3.sha256``, and the ECO starts only from a build that
   matches them.
3. An edit script in ``eco/`` finds the pins to patch and the spare cells
   by query, and writes an edit list of pin moves. It reads signals only
   from nets with no wiring above Metal4 and room under the fanout limit
   of 8, never from a net below a patched pin, and carries a source that
   lies more than 600 um from its gate through pairs of spare inverters.
4. ``make -f flow/metal_eco.mk metal-eco`` moves the pins, cuts the old
   wiring at each moved pin, and routes the nets that gained a pin in a
   session of their own on Metal2 to Metal4, with every other net held as
   special wiring. A spare cluster's tie net that gives up inputs is
   routed afresh within its cluster. The new wiring is spliced into the
   DEF, and the step fails on a router violation, an open pin, or any
   change to another net or to Via4, Metal5, TopVia1 or TopMetal1. A pin
   that the router finds shut in is left for the pins below it in the
   next round.
5. The change is signed off with its own configuration, whose frozen
   table holds the base layers, ports, pins and outline and the four
   upper layers, with goals of no cell added, removed, moved or resized.
   ``make mask-compare`` lists the changed masks from the two merged
   layouts.

14.9.1 Release 1.3.1
~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 clears both lane slip counts at an accepted START (interface,
section 5). The patch is made at each slip counter's lane-active input,
which becomes lane-active AND NOT START. The ECO of the release build
used the spare cells of the following table, and touched 25 nets, which
are listed with the cells in ``build/eco/layout/slip_clear.log``.

================  ==============  ====================  ==========================================
Spare             Cell            Place (um)            Use
================  ==============  ====================  ==========================================
spare_23_and2_1   sg13g2_and2_2   (2683.68, 221.13)     L1 lane-active AND NOT START
spare_41_and2_1   sg13g2_and2_2   (2768.64, 334.53)     L5 lane-active AND NOT START
spare_41_inv_1    sg13g2_inv_2    (2750.88, 334.53)     its inverse, for the L5 pins that see it so
spare_11_inv_2    sg13g2_inv_2    (627.84, 221.13)      repeater of L1 lane-active
spare_2_inv_1     sg13g2_inv_2    (1220.64, 73.71)      repeater of L1 lane-active
spare_17_inv_2    sg13g2_inv_2    (1647.84, 221.13)     repeater of L1 lane-active
spare_20_inv_2    sg13g2_inv_2    (2157.60, 221.13)     repeater of L1 lane-active
spare_11_inv_1    sg13g2_inv_2    (625.92, 221.13)      repeater of L5 lane-active
spare_14_inv_2    sg13g2_inv_2    (1137.60, 221.13)     repeater of L5 lane-active
spare_17_inv_1    sg13g2_inv_2    (1645.92, 221.13)     repeater of L5 lane-active
spare_38_inv_1    sg13g2_inv_2    (2240.64, 334.53)     repeater of L5 lane-active
================  ==============  ====================  ==========================================

START inverted is read from an existing net beside the command decoder.
The lane-active inputs come from the lane flops at the west edge, since
every other net that carries lane-active runs on Metal5 across the band,
and the repeaters carry them to the counters at the east end.

The masks that release 1.3.1 changes against release 1.3 are Metal1 to
Metal4 and Via1 to Via3. Every other mask, and everything inside the
four partitions' and the SRAMs' outlines, is unchanged (``make
mask-compare`` on the release build).

14.10 Not run and estimates
---------------------------

The estimates of section 13 apply to these releases. Sign-off did not
check density on their release build. The kit's Metal2 to TopMetal1 rules
were run on the merged hand-off layout of the release build by ``make
merged-drc`` and found no violation.
