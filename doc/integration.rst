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

These notes describe the half-rate releases 1.3 and 1.3.1. The full-rate
grade (release 2.0) keeps the same ports, pins, clocks, SRAMs and
floorplan arrangement, and its hand-off views and their figures follow
with its closure; until then the figures below are not the grade's.

The figures of these notes come from the release build of releases 1.3
and 1.3.1, a clean build of commit 7edf61c with the partitions in two
rows of two and spare cells at both levels. Its partition is the layout
of run subband_route_6, its top that of run top_route_20, and release
1.3.1 is that top after the metal-only ECO of section 12. The partition,
the top and release 1.3.1 end in SIGNOFF PASS in the release runs made on
that build. The figures of sections 2, 3.2, 6, 7 and 8 were not taken
again from it: the pins, feed points, resets and scan structure are
those of release 1.2, and the figures there are release 1.2's (release
build of commit 713e6d2), as is the analysis of section 4.1.1. Each
section names the run that its figures come from.

1 Block
=======

The block is a rectangle of 3,009.12 x 1,576.26 um (ratio 1.91). The
figures of this section take the block at R0, with its origin at the
lower left corner. The four partitions stand at R0 in two rows of two,
in columns at x = 0 and 1,512 um. P0 and P1 form the south row at
y = 351.54 um, and P2 and P3 stand north of them at y = 971.46 um. The
channels are 15.00 um between the columns and 15.12 um between the rows.
A band 347.76 um tall along the south edge holds the top's logic and its
four SRAMs. These positions and channels are those that the floorplan
check reads in the release build. The use of each layer is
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

The north row's ports face the row channel, not the band. The top
reaches them on TopMetal1 over the south row, through a corridor above
the port region of each south-row partition, from x = 0 to 756.0 um over
P0 and from x = 1,512.0 to 2,268.0 um over P1. The north row's buses
climb to TopMetal1 in the band, cross the south row in the corridor and
drop onto their pins through via stacks in the row channel. core_clk
reaches the north row the same way. The floorplan check of the release build
finds 186 free TopMetal1 tracks over P0 and 187 over P1 for the 128 wires
of each north-row partition, a use of 69% and 68% against a limit of 75%.

The partition's abstract blocks TopMetal1 everywhere outside the corridor
and, inside it, at the partition's straps widened by the layer's spacing
of 1.64 um. It is written from the partition's final layout. No signal
of the partition uses Metal5 under the corridor. No TopMetal1 fill is
placed in the corridor, and the TopMetal1 density of the merged layout is
left to the chip's fill, so the corridor reaches the chip unfilled. In
the hand-off GDS of the release build, TopMetal1 covers 33.2% of the
corridor over P0 and 33.2% over P1, measured by ``make corridor-density``
over x = 0 to 756.0 um of each south-row instance and its full height.
The partition's straps take 5.8% of it and the top's shapes 28.2%, of
which 0.9% lie on the straps (the top's via landings), so the top adds
27.4%. The top's TopMetal1 wires over the corridor belong to 126 nets,
with 76,263.8 um of wire over P0 and 76,211.4 um over P1. Fill that the
chip adds among the corridor's wires adds capacitance that the block's
extraction does not contain.

1.1 Coupling under the corridor
-------------------------------

The top's TopMetal1 wires in the corridor run over the south row's own
wires, and the capacitance between them is in neither level's
extraction. The partition is extracted without the top's wires above it,
and the top without the partition's wires below. Flat timing reads the
same two extractions, so it does not cover this coupling. The partition's
timing covers it instead, with a bound on the added capacitance from a
field solution of the kit's layer stack: the partition's ECO stage sizes
cells against that bound, and the check ``make corridor-coupling`` times
the routed partition with it in both modes at both corners.

The bound rests on three properties of the electrostatic field, which
follow from the maximum principle. The coupling between two conductors
can only rise when one of them grows, so the top's wires, whatever tracks
they take over the corridor, couple to a partition wire at most as a
TopMetal1 plane over the whole corridor does. It can only fall when
another conductor at a fixed potential is added, so the partition's
other wires, the cells and the straps, which all lie between or beside
the two, are left out. And a net couples at most as the sum of any
pieces that cover its wire, each taken alone. Floating metal can raise
the coupling and is outside this argument, with one exception. Fill that
the chip places on TopMetal1 in the corridor lies inside the plane and
is covered, while floating fill on the lower layers over the partition
is not. The block contains no fill. The bound of a net is therefore the sum, over the pieces of
its wire under the corridor, of the coupling of one piece alone under a
TopMetal1 plane, with the substrate as the only other conductor.

``scripts/field_coupling.py`` finds that coupling per um by solving
Laplace's equation on the cross-section of one long wire under the plane,
with the heights and permittivities of the kit's interconnect stack (its
ITF file), for each layer from Metal1 to Metal5 and for widths from 0.16
to 2.00 um. Each case is solved on a 0.02 um and a 0.01 um grid, and the
table takes the finer figure plus their difference. A wire of finite
length also couples at its ends: the same stack solved in three
dimensions on a 0.05 um grid gives 0.71 to 0.79 um of wire for each end
of a 0.20 um wire on Metal2 to Metal4, and each end takes twice the
largest, 1.58 um. The table is ``scripts/corridor_field.table`` (``make
corridor-field`` writes it again). Its figures for a 0.20 um wire are
given in the following table, at nominal capacitance and before the
Miller factor. Metal5 and Metal1 carry no signal wire of the partition
under the corridor, and their rows serve the check alone.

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
doubles the capacitance (Miller factor 2). The earlier bound of release
1.1, from a line-over-plane formula with the whole fringe of each top
wire's edges falling on the partition wire, gave 0.1395 fF/um on Metal4,
2.6 times the field solution.

The check reads the partition's final DEF and its sign-off parasitics at
each corner. The rectangles of every signal and clock net that reach
between the corridor's edges (SUBBAND_CORRIDOR of the partition's layout
settings) are joined where they lie on one track of one layer and touch,
and a rectangle inside another is dropped. Each remaining piece takes the
table's figure for its layer and width times its length inside the
corridor plus the two ends. Patches for minimum area count as pieces,
and vias are left out because each segment already runs half its width
past them. The bound is scaled as the extraction scales its corner (1.12
times nominal at the slow corner, 0.88 at the fast one) and added in a
copy of the parasitics, as capacitance to ground at the net's pin nearest
to each piece. A load set on the net is not used, because the timer then
drops the net's parasitics. The wire capacitance of the net with the
largest bound is measured before and after, and the check fails unless it
has risen by exactly that bound.

A clock net under the corridor can see the top's wires switch against
the launching edge and with the capturing edge a cycle later, so each
check also loses the rise of its own capture clock. The setup bound is
the setup slack with the bound on every net, less the rise of the early
capture clock. Added capacitance only slows a path, and hold is least
when the top's wires switch along with the partition's nets (Miller
factor 0), which leaves the data path and the launch clock as extracted.
The hold bound is therefore the hold slack without the bound, less the
rise of the late capture clock. The check fails when either bound is
below zero in any mode or corner, when no net lies under the corridor,
when the table has no figure for a layer or width that the layout holds,
or when an input is missing or cannot be read.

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
Miller factor and scaled to the corner, is added to the sign-off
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

2 Pins
======

Every signal pin lies on the south, east or west edge, and the north edge
has none. The pins of each interface are listed in the following table,
which is generated by ``make pin-table`` (``scripts/pin_table.py``) from
the hand-off abstract of the release build. Positions are
the pin centres along the edge, from the block's origin.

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

Each lane's capture flops sit at its pins, so the skew between a lane's
data and its forwarded clock is set outside the block. The chip must route
each lane's data and clock from the front end's drivers with matched
delay.

3 Power
=======

3.1 Straps and supply pins
--------------------------

Both levels carry their grid on vertical TopMetal1 straps 2.2 um wide at a
75.6 um pitch, VSS centred at 18.9 um and VDD at 56.7 um from each level's
origin. The partitions' columns stand at x = 0 and 1,512 um, twenty
pitches apart, so that every partition strap lies on a top strap. The
top's straps stop at the south row's edge. A short TopMetal1 piece on
every partition strap joins it to the strap below its south edge, the
top's strap in the band for the south row and the south row's strap
across the row channel for the north row. The abstract shows the straps
of the band and of all four partitions as the VDD and VSS pins, and the
rest of TopMetal1 as blockage.

3.2 Feed points
---------------

The chip feeds the block from horizontal TopMetal2 straps through
TopVia2 at their crossings with the TopMetal1 straps. Sign-off assumed the
chip straps in the following table, taken from each level's origin. The
feed points are those listed in the sign-off configuration of each level.

======  ========================  ========================================================
Rail    TopMetal2 strap at        Feed points in sign-off
======  ========================  ========================================================
VDD     (k + 1/2) x 75.6 um       240 at the top, 160 in each partition
VSS     (k + 1) x 75.6 um         160 at the top, 160 in each partition
======  ========================  ========================================================

The counts are those of the release build's sign-off configuration
(release build). Of the top's 240 VDD points, the 40
at y = 340.2 um are each listed twice, so 200 are distinct.

The top's feed points all lie in the band. The south row's origin lies at
y = 351.54 um and the north row's at y = 971.46 um, off the top's grid,
so the straps assumed for the south row run 49.14 um above a top strap of
the same rail and those for the north row 64.26 um above one. A chip grid
with a coarser pitch, or one that misses the straps of a partition, must
be checked by the chip's own IR analysis.

3.3 Static IR drop
------------------

The limit of 3% per rail is shared between the levels, whose drops add.
The figures of sign-off's static analysis at the typical corner, with the
activity of the bench's workload, are given in the following table.

===========  =======  ================  ================  =================
Level        Budget   Measured          Power             Run
===========  =======  ================  ================  =================
acq_subband  2.0%     0.087% (1.04 mV)  19.5 mW each      release build
acq_top      1.0%     0.163% (1.96 mV)  95.2 mW, block    release build
===========  =======  ================  ================  =================

The measured drop is that of the worse rail, VDD in the partition and VSS
at the top. The block's power includes the four partitions, each counted
with the 19.5 mW of its own run, and the top's four SRAMs, which together
take 79.2 mW of it (release build).

4 Clocks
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

4.1 core_clk
------------

The top's tree is balanced to the clock latency of the partitions'
timing views. The insertion and skew of core_clk over the registers of
the top and all four partitions are given in the following table, from
``make clock-skew`` on the sign-off parasitics of the release build
(release build), late arrivals with the 5% derate.

======  =========  =========  ==============  =========  ===============
Corner  Registers  Mean (ns)  Insertion (ns)  Skew (ns)  Skew limit (ns)
======  =========  =========  ==============  =========  ===============
slow    11,000     2.174      2.335           0.313      0.6
fast    11,000     0.910      1.010           0.193      0.6
======  =========  =========  ==============  =========  ===============

The insertion limit is 5.1 ns. No SRAM clock pin arrives later than the
flops that capture its read data, with 0.054 ns of margin at the least at
the slow corner and 0.022 ns at the fast corner.

4.1.1 Skew in the sign-off report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off report's clock skew and ``make clock-skew`` measure
different sinks. The sinks and arrivals behind each were traced on the
release build of release 1.2, whose figures this section gives. In
release 1.3's release build the sign-off figure is 1.084 ns and ``make
clock-skew`` reads 0.313 ns, with the sinks chosen by the same rules. The
lane capture flops of release 1.3 see scan_clk in shift one buffer after
their mux, which widens the sign-off figure; release 1.3's figure was not
traced sink by sink.

The release run of sign-off on the top in release 1.2's release build
reports a clock skew of 0.661 ns, which is not a core_clk figure. Sign-off times
the top alone, with the partitions as their Liberty views, and its sinks
are the 4,100 register clock pins of the top, without the clock pins of
the four SRAMs and the four partitions. Each sink counts at the edge on
which its register is active, midway between its early and late arrival
with the 5% derates. The report gives the widest spread of one clock in
one mode at one corner, which is that of scan_clk in mode shift at the
slow corner. In that mode the three clock muxes feed the 168 sinks of
the forwarded-clock trees, which are the lane capture flops, the FIFO
write sides and the two lockup latches, as well as the 3,932 sinks of
the core tree. The spread runs from the lockup latch scan_lockup_0_0,
which opens on the falling edge of scan_clk at 1.530 ns, to the flop
u_analysis_bank.g_branch[0].real_value[8] at 2.191 ns. The earliest sink
of the core tree arrives at 2.021 ns, so 0.491 ns of the 0.661 ns is the
lead of the forwarded-clock trees described in section 4.3, and 0.170 ns
is the spread of the core tree. Sign-off holds this figure to no limit.

``make clock-skew`` on the release build reads both levels flat, with
each partition's netlist and parasitics in place, and times mode func
only. Its sinks are the 11,000 edge-triggered registers on core_clk,
3,932 at the top and 1,767 in each partition, each at the late arrival
of the rising edge at its clock pin with the 5% derate. The lockup
latches, the lane flops and the clock gates are not sinks, and the 24
SRAM clock pins count toward insertion only. At the slow corner the
spread runs from a register of the top at 1.870 ns to one in u_subband1
at 2.242 ns. Each level spreads over 0.181 ns, and the registers of
u_subband1 begin 0.191 ns after those of the top.

The sinks and arrivals behind each figure at the slow corner are given
in the following table. The second row is taken from the pin arrivals
that the release run records for mode func, where the top's core_clk
sinks lie within 0.170 ns at the slow corner and 0.068 ns at the fast
corner. The skew target of 0.6 ns applies to core_clk across the top
and all four partitions, which only ``make clock-skew`` measures.

===============  =====  ========  ===================  =======  ========  ======  ======
Run              Mode   Clock     Sinks                Arrival  Earliest  Latest  Spread
===============  =====  ========  ===================  =======  ========  ======  ======
sign-off         shift  scan_clk  4,100 at the top     midway   1.530     2.191   0.661
sign-off         func   core_clk  3,932 at the top     midway   1.769     1.939   0.170
make clock-skew  func   core_clk  3,932 at the top     late     1.870     2.051   0.181
make clock-skew  func   core_clk  11,000, both levels  late     1.870     2.242   0.372
===============  =====  ========  ===================  =======  ========  ======  ======

4.2 Forwarded clocks
--------------------

Each forwarded clock passes its clock mux, which stands on the row at the
clock pin, and then splits in two. One buffer drives the lane's 8 capture
sinks (the four rising-edge flops and the inverters of the four
falling-edge flops), so that the capture flops see the clock one buffer
after the mux. A second buffer drives a short tree to the 75 other sinks
(the FIFO write side, its reset synchronizer and the capture's valid
flag). The insertion from the pin over all sinks is given in the following
table, from ``make lane-skew`` on the release build.

=======  ===============  ===============  ==========
Clock    Slow (ns)        Fast (ns)        Limit (ns)
=======  ===============  ===============  ==========
l1_fclk  0.771            0.319            1.5
l5_fclk  0.763            0.321            1.5
=======  ===============  ===============  ==========

4.3 scan_clk in shift
---------------------

In mode shift scan_clk reaches every flop through the three roots'
muxes, so the lane flops hang on the short forwarded-clock trees while
the rest hang on the core tree. The figures of this section are from the
top's sign-off run in the release build. The mean arrival of
scan_clk at the top's 4,100 registers is 2.064 ns at the slow corner and
0.861 ns at the fast corner. The 16 lane flops see scan_clk 0.47 to
0.52 ns ahead of that mean at the slow corner and 0.21 to 0.23 ns ahead at
the fast corner. Sign-off lists them as registers clocked apart for pin
timing, and the lockup latches of section 7 carry the chains across from
their trees.

5 Port timing
=============

5.1 Budgets
-----------

The block's SDC places each port budget against the mean clock arrival
at the registers, except for the lanes, which are timed against their
forwarded clock at the pin on both edges. The budgets are given in the
following table.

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

All delays are in ns, minimum to maximum. Outside the block the SDC
assumes an ``sg13g2_buf_4`` driving every input, clock inputs included, a
load of 20 fF on every output, 5% early and late derates, and setup
uncertainty of 0.25 ns on core_clk and scan_clk and 0.5 ns on the lane
clocks, with 0.05 ns for hold. The resets are bounded by a maximum delay
of 8.5 ns to their synchronizers and have no hold check. In func the chain
steps between scan flops are bounded to 8.5 ns, and in shift the
functional data inputs of the scan flops are cut.

5.2 Hand-off constraints
------------------------

The hand-off SDC of each mode and corner writes the port delays as
numbers. Each holds the budget plus the mean late arrival for a -max
input delay, and the budget less it for a -max output delay, with the
early arrival for -min. The mean arrivals used are given in the following
table, measured on the hand-off netlist of the release build with sign-off's
parasitics and the kit's cell library, over the top's 3,932 core_clk
registers in func and its 4,100 registers in shift. They are taken with
the 5% derates, late and early apart, so they bracket sign-off's mean
arrival of section 4.3.

=====  ======  =========  ==========  ===========
Mode   Corner  Clock      Late (ns)   Early (ns)
=====  ======  =========  ==========  ===========
func   slow    core_clk   1.9575      1.7104
func   typ     core_clk   1.2325      1.0717
func   fast    core_clk   0.8238      0.7124
shift  slow    scan_clk   2.2002      1.9274
shift  fast    scan_clk   0.9217      0.7996
=====  ======  =========  ==========  ===========

5.3 Port slacks
---------------

The worst port slacks of the hand-off views of the release build
(release build), read back on the netlist with its parasitics, are given in
the following table.

=====  ======  ===========  ==========
Mode   Corner  Setup (ns)   Hold (ns)
=====  ======  ===========  ==========
func   slow    +1.0968      +0.4871
func   typ     +2.2816      +0.2747
func   fast    +2.5407      +0.1519
shift  slow    +7.8873      +0.3445
shift  fast    +9.0261      +0.0963
=====  ======  ===========  ==========

Every port slack is positive. The least is the hold slack of scan_in[2]
in shift at the fast corner, and the least setup slack is at scan_in[7]
in func at the slow corner. Both levels were signed off on the kit's own
cell library revision 0.1.4, the revision that the hand-off views read.

6 Resets
========

The block has one active-low reset for each clock domain. Each is
asserted asynchronously and released through a two-flop synchronizer on
its own clock, so no reset needs a timing relation to any clock at the
pins. The least lengths are given in the following table.

==========  ===================  ============================================
Reset       Least length         Clears
==========  ===================  ============================================
core_rst_n  12 core_clk cycles   all core_clk logic of both levels, both FIFOs
l1_rst_n    12 core_clk cycles   the L1 capture flops and FIFO
l5_rst_n    12 core_clk cycles   the L5 capture flops and FIFO
==========  ===================  ============================================

The least length covers 4 cycles of a running lane clock. A lane clock
that is stopped holds its FIFO in reset until it runs again. cmd_ready is
low during the core reset and for 5 cycles after its release, as the
interface gives in section 3.3. In mode shift scan_mode holds
every reset inactive, and the tester holds the reset pins high.

7 Scan
======

Every flop of both levels is a scan flop. The chains are given in the
following table, with their lengths in shift cycles from ``make
scan-flush-top`` and ``make scan-flush-subband``.

============  ======  =====================  ===============
Level         Chains  Length (shift cycles)  Run
============  ======  =====================  ===============
acq_top       8       1,394 to 1,397         release build
acq_subband   4       441 to 442             release build
============  ======  =====================  ===============

Chain i runs from scan_in[i] to scan_out[i] through one segment of 512 or
513 top flops and two partition chains. Chains 0 and 1 begin with the
flops of the L1 and L5 lanes, falling-edge flops ahead of rising-edge
ones, and pass into the core tree's flops through one lockup latch
(``sg13g2_dllrq_1``) each, 2 in all (release build). The partition chains
hold no latch.

The shift and function settings are given in the following table.

=========  =========  =======  ==================================================
Mode       scan_mode  scan_en  Clocks
=========  =========  =======  ==================================================
func       0          0        core_clk, l1_fclk and l5_fclk, scan_out without use
shift      1          1        scan_clk at up to 25 MHz on every flop
=========  =========  =======  ==================================================

scan_mode must be static in each mode. In shift, scan_clk must be high at
the start of each shift cycle, so that the falling-edge lane flops at the
head of chains 0 and 1 shift before the rising-edge flops behind them. The
scan inputs and outputs are timed at 10 ns of the 40 ns period against the
mean scan_clk arrival.

8 Tracking latency
==================

Every sample read from a lane's crossing FIFO leaves on the tracking port
exactly 4 core_clk cycles after its read, with trk_stamp holding the value
of the cycle counter in the read cycle. The tracking channels' inter-band
calibration rests on this latency, and no setting changes it. The read
cadence is one read every third core_clk cycle per lane. The delay from a
lane's pins to the tracking port is constant while the lane runs, but
depends on the cycle in which the read cadence starts after a reset.

9 Results for the chip
======================

9.1 Lane skew
-------------

``make lane-skew`` times each lane on the routed top of the release build with
sign-off's parasitics at the slow and fast corners. For every capture flop
it takes the data delay from the pin to the flop's D input and the
forwarded clock's latency from the pin to the flop's clock pin, late
against late and early against early, and holds their difference to
0.8 ns. The clock's insertion over all its sinks is held to 1.5 ns. The
figures are given in the following table, with the skew as data delay
less clock delay.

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
1.2, before the capture branches). The clock latency includes the driver
model at the clock pin, about 0.02 ns, which the data delay leaves out. The full report is kept with the
project's run records.

9.2 Tracking latency
--------------------

``make track-latency-final`` simulates the final netlists of the top and
the partition (release build) without delays. core_clk
runs at 8.5747 ns and each lane clock at exactly three core periods. In
each of 16 runs of 3,000 core cycles the lanes start at different phases,
in steps of 1/8 of the lane period, and in the last 8 runs every lane
clock edge moves by up to 0.2 ns either way. No sample value repeats
within 256 samples. The bench checks that every sample appears on the port
once, in order and unchanged, that the valids come exactly 3 cycles apart,
and that every stamp lies 6 cycles behind the port cycle of its sample,
the latency of 4 cycles and the stamp counter's start 2 cycles after the
reset. The ports alone cannot tell these two apart. The same bench on the
RTL (``make track-latency``) probes the FIFO reads by name and shows the
4 cycles directly, but the release build ran the netlists alone. The
results of the release build are given in the following table.

==========  =========  =================  ============  ===============
Runs        Jitter     Samples per lane   Stamp check   Pin to port
==========  =========  =================  ============  ===============
8           none       992 to 993         pass          19 cycles
8           0.2 ns     992 to 993         pass          18 or 19 cycles
==========  =========  =================  ============  ===============

All 16 runs passed. The pin to port delay is counted in core_clk edges
from a sample's rising lane edge and was constant within each run.

10 Hand-off views
=================

``make views-top`` writes the views into one folder from the routed
databases of both levels and the top's sign-off run, and ``make
handoff-check`` reads each of them back in a fresh session. The folder's
README names the commit that made it, the libraries of every corner and
the estimates. The set described here is that of the release build,
made from the release build's top, with the partition's netlist, parasitics and
timing views from subband_route_6. The views are listed in the following
table.

==============================  ==================================================
File                            Contents
==============================  ==================================================
acq_top.gds                     layout with the SRAMs and the four partitions
                                merged, one top cell, no empty cell
acq_top.lef                     abstract with pins, their layers, supply pins and
                                blockages
acq_top_MODE_CORNER.lib         timing model, func at slow, typ and fast, shift at
                                slow and fast, each written in a session of its own
acq_top.MODE.CORNER.sdc         stand-alone constraints of the same modes and
                                corners, port delays written as numbers
acq_top.v, acq_subband.v        netlists of the routed top and partition, with
                                their antenna diodes
acq_top_CORNER.spef             sign-off parasitics of the top at slow, typ, fast
acq_subband_CORNER.spef         sign-off parasitics of the partition
acq_subband_CORNER.lib          the partition's timing views, which time the top's
                                netlist
==============================  ==================================================

Every timing view reads the kit's own cell library, revision 0.1.4, and
the kit's SRAM Liberty, whose fast view is characterized at -55 C beside
cells at -40 C. The read-back takes the abstract with the kit's
technology LEF, and the GDS in KLayout. It times the netlist with its
parasitics and the hand-off SDC, and the timing model alone with the same
SDC, and holds the port slacks to within 15 ps of sign-off's and 20 ps of
each other. Sign-off times each port against the one register whose clock
arrives nearest the mean, and the hand-off SDC against the mean itself,
so the two differ by that register's offset. The views of the release
build met both, with 11.9 ps against sign-off and 17.3 ps between netlist
and model at the most, and release 1.3.1's views 6.4 ps and 17.3 ps.
Release 1.3.1's views are written the same way from its routed top and
sign-off run into ``build/eco/handoff`` (``make views-eco``). Its abstract
has release 1.3's 137 pins and size, and its blockages on Metal1 to
Metal4 follow the ECO's wiring.

A Liberty model holds no path exception. The resets, the scan inputs in
func and the functional inputs in shift reach their registers under a
set_max_delay or false path of the SDC, so the chip's own constraints
must bound them as the block's SDC does.

11 Spare cells
==============

Both levels hold clusters of spare cells for changes in metal only. The
clusters stand on a triangular grid of 170 um over the standard-cell
rows, each moved to the nearest free site of two rows, and a cluster is
added wherever a row location is still farther than 100 um from one. They
are fixed before detailed placement, stay out of every macro's keep-out,
and are left out of the scan chains and the clock trees. Every spare
instance is named ``spare_N_FUNCTION_K``. The clusters are given in the
following table, from ``make check-floorplan-subband`` and ``make
check-floorplan-top``.

===========  ========  ===========  ==========================  ========================
Level        Clusters  Spare cells  Farthest row location (um)  Utilization, without
===========  ========  ===========  ==========================  ========================
acq_subband  29        522          98.4                        56.3%, 54.9%
acq_top      55        990          96.4                        53.9%, 52.4%
===========  ========  ===========  ==========================  ========================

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

12 Changes in metal only
========================

12.1 Procedure
--------------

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

12.2 Release 1.3.1
------------------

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

13 Not run and estimates
========================

The following figures rest on estimates or leave something out:

* The SRAMs enter the parasitics and the abstract as their LEF abstracts,
  and are timed by the kit's Liberty views. Paths through an SRAM are
  estimates, and at the fast corner their SRAM arcs come from -55 C.
* The top times each partition by its timing views, so the scan_out
  ports, whose paths start in a partition, rest on those views. The
  core_clk figures of section 4.1 are flat and read the partitions' own
  parasitics.
* The IR figures assume the chip's TopMetal2 straps of section 3.2.
* The tracking latency runs carry no delays and move the lane clock edges
  only, not the data.
* Sign-off did not check density on the release build, and
  DRC does not look inside the kit's SRAMs.
* The coupling between the corridor's wires and the south row is covered
  by a bound (section 1.1) that takes no shielding by the partition's own
  wires and a Miller factor of 2. Its ends come from a coarse solution in
  three dimensions, taken twice. The extraction under the top's wires is
  a lower estimate and covers nothing.
* Sign-off's DRC at the top treats the partitions as black boxes. The
  kit's Metal2 to TopMetal1 rules were run on the merged hand-off layout
  of the release build by ``make merged-drc``, a step of ``make
  signoff``, and found no violation. The TopMetal1 density is not checked
  in the block, because the corridor is left to the chip's fill.
