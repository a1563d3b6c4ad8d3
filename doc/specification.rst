.. ===========================================================================
.. specification.rst : Moissanite-ACQ datasheet
.. ===========================================================================

=================================
Moissanite-ACQ specification
=================================

Moissanite-ACQ is the frequency-domain acquisition engine of an L1/L5 GNSS
receiver, together with the source-synchronous capture of both front-end
lanes. It is built on IHP SG13G2 for 116.622 MHz at the slow corner
(1.08 V, 125 C) as the top level ``acq_top``, which holds four copies of the
hardened partition ``acq_subband``. Ports, packets, settings and resets are
specified in the interface document.

1 Operation
===========

The west lanes deliver one complex 4-bit sample per forwarded-clock period
(38.874 MS/s, fs below). Every sample read from a lane's crossing FIFO
leaves on the east tracking port four core_clk cycles later.

A dwell searches one code over a list of Doppler hypotheses. The samples of
the selected lane pass a carrier NCO and a polyphase analysis bank that
splits the band into four subbands, each decimated by 4. Subband s is
centred at s fs/4 and goes to partition s. A partition captures 512
subband samples (2,048 input samples), transforms them and keeps the block
spectrum S beside the loaded code spectrum C. For each hypothesis d and each
fine-delay phase p it forms a twiddled product, transforms it back and
sends the 512 results to the top. The top's stitch unit combines the four
subbands into full-resolution lags n = 4m + p, and the accumulator keeps
the squared magnitude of each of the 2,048 lags. After the last block of a
hypothesis the peak finder reports the four strongest lags at least W
apart.

2 Clocks and modes
==================

The clocks are given in the following table.

=========  ===========  ===================================================
Clock      Period (ns)  Domain
=========  ===========  ===================================================
core_clk   8.5747       all logic but lane capture and FIFO write sides
l1_fclk    25.7241      L1 capture flops and FIFO write side, both edges
l5_fclk    25.7241      L5 capture flops and FIFO write side, both edges
scan_clk   40.0         every flop in mode shift
=========  ===========  ===================================================

In mode func, scan_mode and scan_en are 0. In mode shift both are 1 and a
clock mux at each of the three roots selects scan_clk.

3 Throughput
============

The butterfly rate is set by the partition parameter ``BFLY_CYCLES``, the
core cycles per radix-2 butterfly (2 for half rate, the baseline). One
512-point transform takes 9 x 256 x BFLY_CYCLES cycles plus a pipeline
drain at each stage. The bench reports the figures in the following table.

====================  ==================================================  ========
Figure                Meaning                                             Target
====================  ==================================================  ========
hyp_cycles            mean cycles between hypothesis starts, K = 1        22,000
block_cycles          capture and forward transform of one block          ..
hyp_interval_cycles   cycles between hypothesis starts, K > 1             3 K N
====================  ==================================================  ========

4 Arithmetic
============

The reference model computes every step below exactly as given. floor()
is rounding toward minus infinity, rnd(x, k) is floor((x + 2^(k-1)) / 2^k)
for k > 0 and x for k = 0, and satB(x) limits x to the B-bit two's
complement range. Complex values are written with their real part first.

4.1 Carrier NCO
---------------

The phase is a 32-bit accumulator, 0 at dwell sample j = 0. Each sample of
the selected lane, x = (xi, xq), is rotated by the phase before the step,
and the phase then advances by NCO_FREQ modulo 2^32. With i the phase's top
6 bits,

    c = floor(63 cos(2 pi i / 64) + 0.5), s = floor(63 sin(2 pi i / 64) + 0.5)

    w = (xi c + xq s, xq c - xi s)

Both parts of w are 11-bit values.

4.2 Analysis bank
-----------------

The prototype filter has 32 taps h[0..31]:

    0, -1, -1, -1, 1, 4, 6, 4, -5, -15, -21, -12, 16, 58, 100, 127,
    127, 100, 58, 16, -12, -21, -15, -5, 4, 6, 4, 1, -1, -1, -1, 0

(a Hamming-windowed sinc with its cut-off at fs/8, scaled to a peak of
127). For a block that starts at input sample j_b, subband sample m of
subband s is

    X_s[m] = sum over n = 0..31 of h[n] w[j_b + 4m + 3 - n] (-j)^((s (3 - n)) mod 4)

    x_s[m] = (sat12(rnd(Re X_s[m], 8)), sat12(rnd(Im X_s[m], 8)))

where w[j] is the NCO output for dwell sample j. The decimation and the
phase of the 4-point DFT thus restart on each block's first sample, for
any N. The filter's group delay is 15.5 input samples.

4.3 Radix-2 transform
---------------------

Both transforms are 512-point decimation-in-frequency transforms, in place
in one bank, on 16-bit parts. The twiddle table holds

    Tc[i] = floor(16384 cos(2 pi i / 2048) + 0.5), Ts[i] = floor(16384 sin(2 pi i / 2048) + 0.5)

Stage q (q = 0 to 8) has a span of h = 256 / 2^q. Each butterfly takes the
words at a and b = a + h, where a = 2hg + t for group g and t = 0 to h - 1,
and uses the twiddle index i = 4 t 2^q. With sc = 1 when bit q of the
transform's scale setting is set, else 0,

    A' = sat16(rnd(A + B, sc))

    D = A - B,  W = (Tc[i], -Ts[i]) forward,  W = (Tc[i], Ts[i]) inverse

    B' = sat16(rnd(D W, 14 + sc))   (on each part of the full complex product)

Input word k is at address k. The output for bin (or result) k is at
address bitrev9(k).

4.4 Block spectrum
------------------

Capture stores x_s[m] in word m, each part sign-extended to 16 bits. The
forward transform with FWD_SCALE gives S[k], which is stored at word k of
the partition's spectrum memory, bits 31:0, beside C[k] in bits 63:32.

4.5 Product
-----------

For hypothesis d and phase p, with k' = k for k < 256 and k - 512 otherwise,

    u = S[(k + d) mod 512] conj(C[k])

    v = (sat16(rnd(Re u, PROD_SHIFT)), sat16(rnd(Im u, PROD_SHIFT)))

    P_p[k] = sat16(rnd(v T, 14)),  T = (Tc[e], Ts[e]),  e = (k' p) mod 2048

The inverse transform of P_p with INV_SCALE gives y_(s,p)[m]. Bins moved
past the subband's edge by d wrap inside the subband; the loss at the
largest offset, |d| = 64, is 20 log10(448/512) = 1.2 dB for a signal whose
power is spread evenly over the subband.

4.6 Stitch, magnitude and peaks
-------------------------------

    z[4m + p] = sum over s of j^(s p) y_(s,p)[m]   (18-bit parts)

    a[n] = min(floor((Re z[n]^2 + Im z[n]^2) / 2^MAG_SHIFT), 2^31 - 1)

With K = 1, or for the first block of a hypothesis, the accumulator holds
a[n]. For each later block it holds min(acc[n] + a[n], 2^32 - 1), a limit
that K = 2 cannot reach (2 (2^31 - 1) = 2^32 - 2) and K = 3 can.

The peak finder picks four peaks in turn. Each is the lag of largest value
among the lags not yet excluded, the lowest lag winning a tie, and then
excludes every lag whose circular distance from it is less than max(W, 1).
The distance of lags n1 and n2 is min(|n1 - n2|, 2048 - |n1 - n2|). A peak
found with every lag excluded reports lag 0 and magnitude 0. Lag n is
reported as n for n < 1,024 and as n - 2,048 otherwise.

4.7 Code spectrum
-----------------

The code spectrum to load is taken from the replica r[i] of the 2,048 code
samples that start at the code epoch, at the lane rate. With the signed
full-band bin K = ((512 s + k' + 1024) mod 2048) - 1024,

    C_s[k] = G sum over i = 0..2047 of r[i] exp(-j 2 pi (K i + 12.5 k') / 2048)

rounded with floor(x + 0.5) to 16-bit parts, with the gain G chosen by the
host. The analysis bank shifts each subband to zero frequency before it
filters, so its delay of 15.5 - 3 = 12.5 input samples turns bin k of
subband s by the subband's own signed bin k', not by K. The second term
removes that delay, so lag n is the number of input samples by which the
code epoch follows the block's first sample. A code epoch that precedes the
block start by n samples is reported as lag -n.

The correlation covers only the overlap of the block and the loaded
segment, so the loss at lag n is 20 log10((2048 - |n|) / 2048), 6 dB at
|n| = 1,024. A delay outside -1,024 to 1,023 is reported at a wrong lag and
must be searched with another code segment. The 32-tap filter halves the
gain at a subband edge and folds part of each neighbour's band, so the
magnitude of a noise-free code lies within about 2% of an ideal 2,048-point
correlation (0.989 to 1.001 in the cases of the reference model).

4.8 Model conventions
---------------------

The NCO phase is 0 at dwell sample j = 0 and advances once for each dwell
sample; samples read between START and j = 0 do not move it. The squared
magnitude saturates at 2^31 - 1 and the accumulator at 2^32 - 1. On equal
values the lowest lag index n (0 to 2,047) wins.

5 Memories
==========

The block uses the kit's SRAM macros in the following table, 16 in all.
Every read port is captured in a flop beside the macro with no logic before
it, because the clock-to-output time (6.4 to 6.9 ns at the slow corner)
leaves under 2 ns of the period.

======================================  =====  ========================  ==========================
Macro                                   Level  Count                     Use
======================================  =====  ========================  ==========================
RM_IHPSG13_1P_512x64_c2_bm_bist         part.  1 in each partition       S in 31:0, C in 63:32
RM_IHPSG13_2P_512x32_c2_bm_bist         part.  2 in each partition       transform banks
RM_IHPSG13_1P_512x32_c2_bm_bist         top    4                         lag accumulators
======================================  =====  ========================  ==========================

The accumulator bank of lag n = 4m + p is m mod 4, at address
4 floor(m / 4) + p, so that a lag stream of one word per cycle meets each
bank once in four cycles and its read-modify-write fits.

6 Resets and scan
=================

Each clock domain has its own active-low reset, asserted asynchronously
and released through a two-flop synchronizer on its own clock. Each side of
a crossing FIFO has its own synchronizer. The partition reset is a core_clk
register of the top. In mode shift, scan_mode holds every reset inactive
and the clock muxes select scan_clk. Every flop is a scan flop. The
partition has 4 chains and the top 8, each of the top's chains passing
through two partition chains and one top segment, with a lockup latch where
a chain changes clock domain.

7 Floorplan
===========

7.1 Outline
-----------

The outline must be about twice as wide as tall, with 52% starting
utilization in the partition, 50% at the top and channels of at most
40 um between instances. The four partitions stand in a row along the
north edge, and a band along the south edge holds all top logic. Within a
row the ratio falls only as the partitions narrow, and the 512x64 SRAM
(784.5 um wide) sets the least width: with its halos of 10 um and the
core margins it needs 809.3 um, and the next width at which a partition
and its 15 um channel span a whole number of 75.6 um strap pitches is
816.6 um (eleven pitches, 831.6 um). The height of the partition then
follows from its area at 52%, and the band's from the top's area at 50%.

Two rows of two partitions around a central band would reach a ratio of
about 2.1, but the top's region of about 340 um between the rows would be
a channel between instances far beyond 40 um, so that arrangement is not
used. The row of four at 816.6 um is therefore the narrowest outline that
meets the utilizations and the channel limit, with a ratio of 2.32. The
first pass, with partitions 892.2 um wide, gave 2.76.

7.2 Partition
-------------

The partition is 816.6 um wide. The 512x64 spans the core at the north
edge at R0 with its pins facing south, so that no net has to pass beside
it. The strip below it (44.8 um) holds its read flops and carries its
nets out to the channels beside the banks. The two transform banks
(685.5 x 219.8 um) stand below the strip and face each other across the
butterfly band, the upper one at R0 and the lower one at MX, with about
63 um on either side (53 um beyond the halos) for the nets that pass
them. The band takes 75% of the height below the upper bank and holds the
butterfly and the product units. The south region holds capture, lag
output, configuration and the pin registers, beside the ports at the
middle of the south edge. No macro is rotated, because their supply pins
run upright on Metal4 and are reached by Metal5 straps.

With a band of 45%, as in the first pass, the placer split the product's
and butterfly's multipliers between the band and the south region, and
global routing overflowed by 2,514 tracks in the channels beside the
lower bank (run subband_place_5). With the band at 75% it overflowed by
43.

The height follows from the measured area. The three macros take
451,400 um2, and the cells take 227,760 um2 after the scan flops are
swapped in. At 52% of the core less the macros this gives a height of
1,103.76 um, a whole number of 3.78 um rows. The sizes measured in run
subband_place_5 are given in the following table.

==============================  ======================
Figure                          Value
==============================  ======================
Outline                         816.60 x 1,103.76 um
Strip below the 512x64          44.8 um
Butterfly band                  313.7 um
South region                    105.3 um
Channels beside the banks       62.9 and 63.3 um
Utilization, floorplan          52.0%
Utilization, placed             55.5%
==============================  ======================

7.3 Top
-------

The four partitions stand in a row along the north edge, P0 to P3 from
west to east, at R0, with their origins at x = 0, 831.6, 1,663.2 and
2,494.8 um and channels of 15 um. The lane capture and FIFOs sit at the
west end of the band beside the lane pins, and the tracking and report
registers at its east end. Each partition's relay registers sit below its
ports, so that the four partitions' buses arrive in the same cycle.

The four accumulator SRAMs stand along the south edge at MX, so that their
pins face north, in two pairs 1,000 um apart (x = 302.5 to 1,155.8 um and
2,155.6 to 3,009.0 um), with the stitch, analysis bank, sequencer and
accumulator logic between and around them. The plan put both pairs
together at the band's centre, but the routed partitions' abstracts block
Metal2 to Metal5, so all east-west traffic runs in the band, and with the
pairs together the band's centre overflowed by 10,742 tracks in the first
pass. The SRAMs of a pair stand 20.2 um apart.

The band is 317.5 um tall, set by the top's cells (390,750 um2 with scan
flops) at 50% of the core less the partitions and SRAMs. The sizes
measured in run top_route_10 are given in the following table.

==============================  ======================
Figure                          Value
==============================  ======================
Die                             3,311.52 x 1,425.06 um
Die area                        4,719,115 um2
Aspect ratio                    2.32
Band                            317.5 um
Channels between partitions     15.0 um
Utilization, floorplan          49.9%
Utilization, placed             52.9%
==============================  ======================

8 Power and layers
==================

Partitions route signals on Metal1 to Metal5 and carry their grid on
TopMetal1. The top routes up to TopMetal1; TopMetal2 belongs to the chip.
Both levels use Metal1 followpins and vertical TopMetal1 straps 2.2 um
wide at a 75.6 um pitch, VSS centred at 18.9 um and VDD at 56.7 um from
each level's origin, so that every partition's straps lie on the top's.
Metal5 straps cross the SRAMs' Metal4 supply pins.

Each level is fed at the crossings of its TopMetal1 straps with the chip's
horizontal TopMetal2 straps, taken at a 75.6 um pitch (VDD at
(k + 1/2) 75.6 um and VSS at (k + 1) 75.6 um from the level's origin).
The static drop limit of 3% per rail is shared as 2.0% inside a partition
and 1.0% at the top.

9 Timing budgets
================

Every step times the cells with the kit's own library release 0.1.4
(``sg13g2_stdcell`` at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C)
and the SRAMs with the kit's views (the fast one at -55 C): synthesis, the
layout flow's repairs at both corners, the partition's timing views, the
project's own timing scripts, the hand-off models and sign-off. Wire
capacitance is taken 12% above nominal at the slow corner and 12% below
it at the fast one.

The budgets at the slow corner are derived in the following table. The
core_clk period of 8.5747 ns less 0.25 ns of setup uncertainty leaves
8.32 ns, and the 5% late derate brings the logic of one stage to about
7.9 ns.

==========================  ===============================================================
Interface                   Budget
==========================  ===============================================================
command and report inputs   4.1 ns outside, from the mean register clock; 4.2 ns inside
command and report outputs  4.1 ns outside; 4.2 ns for clock to output and wire
tracking outputs            3.7 ns outside; 4.6 ns for clock to output and wire
partition ports             4.3 ns outside each way, registered at the pins
lane data                   valid 3.0 ns either side of each edge: input delay 9.862 ns
                            (max) and 3.0 ns (min) against each edge at the pin
crossings                   set_max_delay 8.5 ns, clock latency ignored, hold cut
==========================  ===============================================================

For the lanes, half a period of 12.862 ns less the 9.862 ns input delay
and 0.5 ns of uncertainty leaves 2.5 ns for the data-to-clock skew and the
capture flop's setup time. The forwarded-clock insertion of 1.5 ns is a
ceiling. Each lane's data must reach its capture flops within 0.8 ns of
that lane's clock as built, at both corners, so the capture flops sit at
the pins on short lane trees and the data path is matched to the built
tree, not to the ceiling. The FIFO write side shares the lane clock tree,
so it is kept small and next to the capture flops.

core_clk has at most 0.6 ns of skew and 5.1 ns of insertion over the top
and all four partitions together. The plan aimed the partition's tree at
about 2.0 ns. The built tree has 8 levels and brings the partition's
registers to 1.25 to 1.55 ns from its clock pin (run subband_route_3),
and the top's tree is balanced to the latency given by the partition's
timing views.
