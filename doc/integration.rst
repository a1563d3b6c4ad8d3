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

These notes describe the full-rate grade, release 2.1, whose sign-off
configurations are acq_subband_fr and acq_top_fr. Release 2.1 is release
2.0 with its hand-off made ready for the chip's tape-out, with the same
RTL, configurations and targets: every drawn shape lies inside the
outline, the block carries its own fill, its density is measured with
windows slid over it, and the figures given to the chip come from timing
with the fill (sections 10.3 to 10.6). Its partitions run one
butterfly a cycle and take 10,296 core cycles a Doppler hypothesis
(specification, section 3). Ports, pins by interface, clocks, SRAMs and
the arrangement of the floorplan are those of the half-rate releases,
whose notes are kept in section 14.

The figures come from the release build of release 2.1, one ``make
signoff`` of commit bd24610 from a fresh clone with an empty build
folder. Each section names the step of that build that its figures come
from.

1 Block and floorplan
=====================

The block is a rectangle of 3,009.12 x 1,580.04 um (ratio 1.90). The
figures of this section take the block at R0, with its origin at the
lower left corner. No drawn shape of either level lies outside its
outline (``make fill-check``). The top's rows end five sites (2.40 um)
inside its west and east edges, so that the row-end cells' NWell stands
2.13 um inside the west edge and 2.16 um inside the east edge, over the
kit's 1.8 um to a well of another net that a neighbour draws up to its
own edge. The partition's rows end at the same distance inside its own
outline. The four partitions, 1,497.00 x 608.58 um each, stand
at R0 in two rows of two, in columns at x = 0 and 1,512 um. P0 and P1
(``u_subband0`` and ``u_subband1``) form the south row at y = 347.76 um,
and P2 and P3 stand north of them at y = 971.46 um. The channels are
15.00 um between the columns and 15.12 um between the rows. A band
343.98 um tall along the south edge holds the top's logic and its four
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
L1 lane           l1_data[3:0]        west   Metal3  y = 159.18 to 166.74
                  l1_fclk             west   Metal3  y = 169.26
                  l1_rst_n            west   Metal3  y = 171.78
L5 lane           l5_data[3:0]        west   Metal3  y = 176.82 to 184.38
                  l5_fclk             west   Metal3  y = 186.90
                  l5_rst_n            west   Metal3  y = 189.42
Tracking          trk_l1_sample[7:0]  east   Metal3  y = 85.68 to 97.44
                  trk_l1_valid        east   Metal3  y = 99.12
                  trk_l5_sample[7:0]  east   Metal3  y = 100.80 to 112.56
                  trk_l5_valid        east   Metal3  y = 114.24
                  trk_stamp[15:0]     east   Metal3  y = 115.92 to 141.12
Command link      cmd_data[31:0]      east   Metal3  y = 146.16 to 198.24
                  cmd_ready           east   Metal3  y = 199.92
                  cmd_valid           east   Metal3  y = 201.60
Report link       rpt_data[31:0]      east   Metal3  y = 206.64 to 258.72
                  rpt_ready           east   Metal3  y = 260.40
                  rpt_valid           east   Metal3  y = 262.08
Test              scan_mode           south  Metal2  x = 1,490.40
                  scan_en             south  Metal2  x = 1,495.20
                  scan_in[7:0]        south  Metal2  x = 1,500.48 to 1,510.56
                  scan_out[7:0]       south  Metal2  x = 1,515.36 to 1,525.44
================  ==================  =====  ======  ========================

The west and east pins lie 2.10 um lower than in release 1.3, and the
south pins at the same x. The pins keep the order, sides and layers of
release 1.3.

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
stand on it. The insertion and skew of core_clk over the registers of the
top and all four partitions are given in the following table, from the
clock-skew check of the timing with fill of the release build (section
10.6), with late arrivals and the 5% derate. On sign-off's unfilled
parasitics the skew is 0.310 ns at the slow corner and 0.201 ns at the
fast corner, and the insertion 2.195 and 0.996 ns.

======  =========  =========  ==============  =========  ===============
Corner  Registers  Mean (ns)  Insertion (ns)  Skew (ns)  Skew limit (ns)
======  =========  =========  ==============  =========  ===============
slow    10,048     2.076      2.211           0.271      0.6
fast    10,048     0.899      1.002           0.194      0.6
======  =========  =========  ==============  =========  ===============

The insertion limit is 5.1 ns. The registers are 3,932 at the top and
1,529 in each partition; lockup latches, lane flops and clock gates are
not sinks, and the 24 SRAM clock pins count toward insertion only. The
late arrivals of each group at the slow corner are given in the
following table (same run).

===========  =====  =============  ===========
Sinks        Count  Earliest (ns)  Latest (ns)
===========  =====  =============  ===========
acq_top      3,932  1.940          2.203
u_subband0   1,529  2.035          2.211
u_subband1   1,529  2.032          2.207
u_subband2   1,529  1.964          2.139
u_subband3   1,529  1.961          2.136
SRAM clocks  24     1.702          1.833
===========  =====  =============  ===========

The north row's registers end before the top's latest, as the table
shows.

Every SRAM clock pin leads the flops that capture its read data. The
tree aims that lead at 0.10 ns on the placement's estimates. The least
lead is 0.220 ns at the slow corner and 0.088 ns at the fast corner,
both at the accumulator's bank 1 (timing with fill). The transform
banks' write-only ports (A_CLK) have no read data to capture and are
listed without a margin.

The sign-off report's clock skew, over 1 ns in the release run of
acq_top_fr, is not a core_clk figure. Sign-off times the top alone with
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
slews came out up to 0.03 ns above them. The worst transition of each
tree is given in the following table, from the clock-slew check of the
timing with fill of the release build.

========  =====  ===========  =========  =========  =====
Clock     Mode   Level        Slow (ns)  Fast (ns)  Limit
========  =====  ===========  =========  =========  =====
core_clk  func   acq_top      0.234      0.141      0.30
core_clk  func   acq_subband  0.214      0.134      0.30
l1_fclk   func   acq_top      0.152      0.063      0.30
l5_fclk   func   acq_top      0.169      0.073      0.30
scan_clk  shift  acq_top      0.234      0.141      0.30
scan_clk  shift  acq_subband  0.214      0.134      0.30
========  =====  ===========  =========  =========  =====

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
l1_fclk   0.753      0.313      1.5
l5_fclk   0.929      0.386      1.5
========  =========  =========  ==========

2.4 scan_clk in shift
---------------------

In mode shift scan_clk reaches every flop through the three roots'
muxes, so the lane flops hang on the short forwarded-clock trees while
the rest hang on the core tree. The mean arrival of scan_clk at the
top's 4,100 registers is 2.202 ns at the slow corner and 0.906 ns at the
fast corner (release run of acq_top_fr). Sign-off lists 18 registers,
the 16 lane flops and the 2 lockup latches, as clocked apart for pin
timing, and the lockup latches of section 7 carry the chains across from
their trees.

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
slow    L1    8      -0.421           -0.365
slow    L5    8      -0.533           -0.458
fast    L1    8      -0.171           -0.146
fast    L5    8      -0.213           -0.180
======  ====  =====  ===============  ================

The data thus meets its clock 0.267 ns inside the 0.8 ns window at the
slow corner and 0.587 ns at the fast corner. The clock latency includes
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
16 runs of 3,000 core cycles the lanes start at different phases, in
steps of 1/8 of the lane period, and in the last 8 runs every lane clock
edge moves by up to 0.2 ns either way. The bench checks that every sample
appears on the port once, in order and unchanged, that the valids come
exactly 3 cycles apart, and that every stamp lies 6 cycles behind the
port cycle of its sample, which is the latency of 4 cycles and the stamp
counter's start 2 cycles after the reset. The results are given in the
following table.

====  ======  ================  ===========  =========================
Runs  Jitter  Samples per lane  Stamp check  Pin to port (core cycles)
====  ======  ================  ===========  =========================
8     none    992 to 993        pass         19
8     0.2 ns  992 to 993        pass         18 or 19
====  ======  ================  ===========  =========================

All 16 runs passed, and the pin to port delay was constant within each
run. It is counted in core_clk edges from a sample's rising lane edge.

5 Command and report links
==========================

Both links are 32-bit valid/ready links on core_clk at the east edge.
Their inputs and outputs are registered at the pins, and the SDC gives
each an input and output delay of 4.1 ns outside the block, counted from
the mean clock arrival at the registers. The port registers of the links
and the tracking port, 118 in func, lie within 0.082 ns of that mean at
the slow corner and 0.029 ns at the fast corner, against sign-off's
limit of 0.5 ns (release run of acq_top_fr). cmd_ready is low during the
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

==========  ===================  ============================================
Reset       Least length         Clears
==========  ===================  ============================================
core_rst_n  12 core_clk cycles   all core_clk logic of both levels, both FIFOs
l1_rst_n    12 core_clk cycles   the L1 capture flops and FIFO
l5_rst_n    12 core_clk cycles   the L5 capture flops and FIFO
==========  ===================  ============================================

The least length covers 4 cycles of a running lane clock. A lane clock
that is stopped holds its FIFO in reset until it runs again. In mode
shift scan_mode holds every reset inactive, and the tester holds the
reset pins high.

7 Scan chains and test modes
============================

Every flop of both levels is a scan flop. Chain i of the top runs from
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
acq_top      8       512 to 513                    2               1,275 to 1,278
acq_subband  4       381 to 384                    0               381 to 384
===========  ======  ============================  ==============  =====================

The flush passed on every chain of both levels, with no error in 1,024
pattern bits a chain. The shift and function settings are given in the
following table.

=========  =========  =======  ==================================================
Mode       scan_mode  scan_en  Clocks
=========  =========  =======  ==================================================
func       0          0        core_clk, l1_fclk and l5_fclk, scan_out without use
shift      1          1        scan_clk at up to 25 MHz on every flop
=========  =========  =======  ==================================================

scan_mode must be static in each mode. In shift, scan_clk must be high
at the start of each shift cycle, so that the falling-edge lane flops at
the head of chains 0 and 1 shift before the rising-edge flops behind
them. The scan inputs and outputs are timed at 10 ns of the 40 ns period
against the mean scan_clk arrival. Hold in shift is +0.097 ns at the
fast corner (release run of acq_top_fr).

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
band. The south row's origin lies at y = 347.76 um and the north row's
at y = 971.46 um, off the top's grid, so the straps assumed for the
south row run 45.36 um above a top strap of the same rail and those for
the north row 64.26 um above one. A chip grid with a coarser pitch, or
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
acq_subband  2.0%    0.068% (0.81 mV)  20.6 mW each     release build
acq_top      1.0%    0.153% (1.83 mV)  100.4 mW, block  release build
===========  ======  ================  ===============  =============

The measured drop is that of the worse rail, VDD at both levels. The
block's power includes the four partitions, each counted with the power
of its own run, so the top's own cells and its four SRAMs take 18.0 mW.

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
acq_subband  30        540          98.1                        56.1%, 54.6%
acq_top      55        990          96.4                        54.4%, 52.9%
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

In the hand-off GDS of the release build, TopMetal1 covers 33.2% of the
corridor over P0 and 33.2% over P1, measured by ``make
corridor-density`` over x = 0 to 756.0 um of each south-row instance and
its full height. The partition's straps take 5.8% of it and the top's
shapes 28.2%, of which 0.9% lie on the straps (the top's via landings),
so the top adds 27.4%.

10.2 Coupling bound
-------------------

The top's TopMetal1 wires in the corridor run over the south row's own
wires, and the capacitance between them is in neither level's
extraction. The partition is extracted without the top's wires above it,
and the top without the partition's wires below. Flat timing reads the
same two extractions, so it does not cover this coupling. The partition's
timing covers it instead, with a bound on the added capacitance from a
field solution of the kit's layer stack. The partition's ECO stage sizes
cells against that bound to a setup margin of 0.50 ns and keeps 0.15 ns
of hold, and ``make corridor-coupling`` times the routed partition with it
in both modes at both corners.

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
the 12,748 nets under the corridor, with the capacitance at the corner
of each row.

=====  ======  ==================  ===============  ================  =================  ===============
Mode   Corner  Largest added (fF)  Setup with (ns)  Setup bound (ns)  Hold without (ns)  Hold bound (ns)
=====  ======  ==================  ===============  ================  =================  ===============
func   slow    101.1               +0.495           +0.300            +0.481             +0.270
func   fast    79.4                +2.882           +2.827            +0.142             +0.093
shift  slow    101.1               +26.780          +26.626           +0.481             +0.270
shift  fast    79.4                +28.608          +28.552           +0.142             +0.093
=====  ======  ==================  ===============  ================  =================  ===============

Both bounds are met in both modes at both corners. The least margins are
the setup bound in func at the slow corner, at the butterfly's twiddle
register, and the hold bound at the fast corner, at the scan input of a
lag port register. The largest addition falls on the partition's clock
net behind its input buffer, whose pin lies under the corridor. The
wire under the corridor and the bound it takes at the slow corner, with
the Miller factor, are given by layer in the following table (same run).

======  ===========  ======  ==========
Layer   Length (um)  Pieces  Bound (fF)
======  ===========  ======  ==========
Metal4  122,379.6    6,231   17,410.6
Metal3  252,032.0    28,403  30,151.6
Metal2  157,153.5    57,066  21,666.5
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
Shapes                 squares of 5, 3, 2 and 1 um squares of 8 and 5 um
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
record fill_closure_1). It also keeps that space from the nets of the
one path that missed the corridor bound with fill (``command_valid`` to
a transform bank's write enable in the partition), which are listed with
the partition's settings. No layer is thinned as a whole. The
partition's fill under the corridor is held at the same tile targets as
elsewhere, which the windows over the corridor need (section 10.4).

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
6.25% of its area. The same merged layout measured at 10 um steps (17,760
windows a layer, on the same layout in an earlier build of the release
commit) gave each layer's
least window within 0.34 points of its figure at 50 um steps. A layer at
the aim of 27% on Metal1 to Metal5 therefore stays over the deck's 25%
at any phase with more than a point to spare. Metal2, under the aim,
keeps 25.42% at 10 um steps. The least window of each layer on the
release build is given in the following table, with its lower left
corner in the block.

=========  ========  ===============  =========  ===============  ==========
Layer      Windows   Least (%)        At (um)    Greatest (%)     Bound (%)
=========  ========  ===============  =========  ===============  ==========
Activ      782       32.97            750, 300   36.66            25 to 65
Metal1     782       34.77            0, 200     38.96            25 to 75
Metal2     782       25.45            1200, 0    37.45            25 to 75
Metal3     782       29.35            1200, 0    41.84            25 to 75
Metal4     782       33.79            1450, 0    45.60            25 to 75
Metal5     782       35.10            700, 50    43.71            25 to 75
=========  ========  ===============  =========  ===============  ==========

Every window lies within its bounds. Metal2 misses the aim of 27% in 23
windows over the band's middle, between the two pairs of SRAMs, where
the top's logic and its clock trees crowd Metal2 and the SRAMs' own
Metal2 fills only part of their area. The deck has no window rule on
GatPoly. At the deck's own phase the measurement agrees with the deck's
markers. The partition is shorter than a window, so it has no window of
its own, and its windows are judged in the merged block, which holds
four copies.

The deck's global rules are given in the following table for the merged
block and the partition alone.

=======  =========  ======  =========  =============
Rule     Layer      Bound   Block (%)  Partition (%)
=======  =========  ======  =========  =============
M1.j     Metal1     >= 35   36.47      36.15
M2.j     Metal2     >= 35   31.61      31.30
M3.j     Metal3     >= 35   35.52      36.09
M4.j     Metal4     >= 35   39.78      40.24
M5.j     Metal5     >= 35   38.85      40.07
TM1.c    TopMetal1  >= 25   27.09      19.64
TM2.c    TopMetal2  >= 25   0.00       0.00
=======  =========  ======  =========  =============

The global density is a rule of the whole chip. The block's figures are
its share of the chip's average, and the chip's own area decides the
rule. Metal1, Metal3, Metal4, Metal5 and TopMetal1 pass on the block.
Metal2 stays at 31.61%, because the block's fill reaches no further on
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
skew. The least margins are given in the following table, in ns, for the
unfilled layouts and with fill. Each least setup margin lies in func at
the slow corner and each least hold margin at the fast corner.

===============================  ========  ========  ========  ========
Check                            Setup     Setup     Hold      Hold
                                 unfilled  fill      unfilled  fill
===============================  ========  ========  ========  ========
acq_subband alone                +1.057    +0.773    +0.142    +0.137
acq_top alone                    +0.345    +0.169    +0.094    +0.090
Flat timing                      +0.345    +0.169    +0.094    +0.090
Flat, across partition edges     +1.235    +0.413    +0.248    +0.243
Corridor bound of the partition  +0.320    +0.054    +0.093    +0.093
===============================  ========  ========  ========  ========

Every margin stays positive with fill, with the constraints'
uncertainties in, and the corridor bound keeps more than its 0.05 ns of
hold. The least is the corridor bound's setup, +0.054 ns, at the
butterfly's twiddle register, after the 20 nets of the path that missed
it first (section 10.3) were kept clear. Flat timing reads the hand-off
constraints, which are themselves measured with fill. Clock skew with
fill is 0.271 ns at the slow corner against 0.310 ns unfilled, because
fill lies further from the clock nets than from the rest, and the worst
clock pin's transition is 0.234 ns, as unfilled (section 2).

The top's corridor wires over the partitions see the grounded sheet. The
sheet lies closer under them than the partition's fill does, so their
capacitance is a bound, and the top alone and flat timing carry it, the
clock net to the north row's partitions among them.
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
Metal1 and TopMetal1, and one blockage on each layer from Metal1 to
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
over the top's 3,932 core_clk registers in func and its 4,100 registers
in shift, with the 5% derates.

=====  ======  ========  =========  ==========
Mode   Corner  Clock     Late (ns)  Early (ns)
=====  ======  ========  =========  ==========
func   slow    core_clk  2.0566     1.7755
func   typ     core_clk  1.2956     1.1157
func   fast    core_clk  0.8667     0.7447
shift  slow    scan_clk  2.2983     1.9702
shift  fast    scan_clk  0.9660     0.8268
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
func   slow    +11.1                        -3.8                     +0.232                 +0.373
func   typ     +8.0                         -2.4                     +1.881                 +0.193
func   fast    +3.7                         -1.7                     +2.413                 +0.091
shift  slow    +9.6                         -4.0                     +7.361                 +0.518
shift  fast    +5.1                         -3.8                     +8.735                 +0.151
=====  ======  ===========================  =======================  =====================  ====================

The timing with fill of the layouts is taken in the layout tool's timer,
which with the two sets of parasitics reads the top's port slacks up to
0.09 ns lower than OpenSTA does (rpt_data[0] in func at the slow corner,
3.245 against 3.333 ns), on the same netlist, parasitics and constraints.
The port slacks that the read-back holds the views to are therefore taken
in OpenSTA, the read-back's and sign-off's own timer. The margins of
section 10.6 are the layout tool's, the lower of the two.

The router's model writer leaves part of the 5% derates out of the hold
tables at the input ports, and it has no setting for it. With the two sets
of parasitics it also writes the early clock-to-output arcs up to 62 ps
early and the late ones up to 21 ps early. In release 2.0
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
raise and of the read-back's hold rule.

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
release run of acq_top_fr, sign-off's RTL check leaves 40 of its 13,334
compare points to random cycles, and that proof closes them. The
partition's check leaves 212 of its 5,532 compare points to random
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
* Constraints that bound the resets, and the ports of section 11 that
  the timing model leaves unbounded, as the block's SDC does.
* scan_mode static in each mode, scan_clk at up to 25 MHz and high at the
  start of each shift cycle, and the reset pins high in shift.
* Reset pulses of at least the lengths of section 6.
* No shape of its own on Metal1 to TopMetal1 over the block, and no fill
  of its own inside the block, which carries its own (section 10.3).
* Its own TopMetal2 fill and the chip's global density, of which the
  block's figures in section 10.4 are a share, and DRC inside the kit's
  SRAMs, which the block's checks leave out.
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
  partitions. It is taken in the layout tool's timer, which with the two
  sets of parasitics reads port slacks up to 0.09 ns lower than OpenSTA
  (section 11.2).
* The density of the chip's own windows over the block between the
  measured 50 um steps is covered by the aim of 27%, not measured.
* Sign-off's DRC at the top treats the partitions as black boxes, and
  LVS treats the SRAMs and, at the top, the partitions as black boxes.
  DRC does not look inside the kit's SRAMs.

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

The pins have the order, sides and layers of section 1.1. The south pins
stand at the same x, and the west and east pins 2.10 um higher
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
