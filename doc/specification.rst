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

Each lane counts its FIFO's underflows and overflows (slips) in an 8-bit
count that saturates at 255 and is reported in the status word (interface,
section 5, register STATUS). The core reset, the lane's own reset and each
START that starts a dwell clear both counts, so that the dwell-end report
gives each lane's slips within the dwell. START clears them in the cycle
in which it clears the dwell's stopped and slipped bits, and a START
rejected with BUSY clears nothing. Release 1.3 cleared the counts only by
the resets, and release 1.3.1 added the clear by START as a change in
metal only.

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

Each partition runs one radix-2 butterfly a cycle (partition parameter
``BFLY_CYCLES`` = 1, the full-rate grade). Releases 1.0 to 1.3.1 are the
half-rate grade, with one butterfly every two cycles and 18,724 cycles a
hypothesis. The bench reports the figures in the following table.

====================  ==================================================  ========
Figure                Meaning                                             Target
====================  ==================================================  ========
hyp_cycles            mean cycles between hypothesis starts, K = 1        11,000
block_cycles          capture and forward transform of one block          ..
hyp_interval_cycles   cycles between hypothesis starts, K > 1             3 K N
====================  ==================================================  ========

3.1 Transform banks
-------------------

A transform reads two words and writes two words in one cycle, which is
both ports of both 512x32 banks. Its 512 words are therefore split over the
banks by the parity of their address: word a lies in bank a0 XOR a1 XOR
... XOR a8, at macro address {r, a[8:1]} of region r. The two words of a
butterfly differ in one address bit, so each bank holds one of them. One
port of each bank only reads and the other only writes. Each bank holds
two regions of 256 words. The capture and the forward transform use
region 0, and the inverse transforms alternate between the regions:
inverse transform j, counted from the core reset or the last abort, uses
region j mod 2. The first inverse transform after a forward transform may
thus share region 0 with it, because its product starts only after the
forward transform's last stage has written the whole spectrum.

3.2 Stages
----------

Stages 0 to 7 run in four pairs, and pair p (p = 0 to 3) holds stages 2p
and 2p + 1, with spans h1 = 256 / 4^p and h2 = h1 / 2. A group of pair p
is the four words a, a + h2, a + h1 and a + h1 + h2, whose addresses
differ only in the two span bits (bits 8 - 2p and 7 - 2p). The lowest
word a of group n (n = 0 to 127) is n with zeros inserted at the span
bits, so that a = n in pair 0, and the groups run in the order of n. A
pair reads each group once and writes it once. The group's two first-stage butterflies (stage 2p, on a and a + h1,
then on a + h2 and a + h2 + h1) read the banks. Its two second-stage
butterflies (stage 2p + 1) take the first stage's results from registers
and write all four words, the first to a and a + h2, the second to a + h1
and a + h1 + h2. The butterflies, twiddles and rounding are those of
section 4.3, so every word after a pair is the word that stages 2p and
2p + 1 give when run one after the other.

The engine issues one butterfly a cycle through its one multiplier, and a
pair takes 64 slots of 8 cycles. Slot s of pair p starts 512p + 8s cycles
after the transform's first read, and its butterflies are given in the
following table, where a is the lowest word of the cycle's group. Cycles
are counted at the banks from the slot's first read, and a butterfly's
writes reach the banks 7 cycles later than its reads would.

=====  ==========  =============  =========================  ============
Cycle  Group       Stage          Words                      Bank access
=====  ==========  =============  =========================  ============
0      2s          2p             a, a + h1                  read
1      2s          2p             a + h2, a + h2 + h1        read
2      2s + 1      2p             a, a + h1                  read
3      2s + 1      2p             a + h2, a + h2 + h1        read
4      2s          2p + 1         a, a + h2                  write in 11
5      2s          2p + 1         a + h1, a + h1 + h2        write in 12
6      2s + 1      2p + 1         a, a + h2                  write in 13
7      2s + 1      2p + 1         a + h1, a + h1 + h2        write in 14
=====  ==========  =============  =========================  ============

A group's last write follows its first read by 12 cycles, and a word's
write follows its read by 10 to 12 cycles. A slot's writes thus fall in
cycles 3 to 6 of the next slot, beside its last read in cycle 3. The two
words of each read and of each write lie in different banks, so a bank
takes at most one read and one write a cycle. Stage 8 starts 2,048
cycles after the first read.

Pair p + 1 reads a word only after pair p has written it, and stage 8 only
after pair 3 has. The least distances from a write to the next read of
the same word are given in the following table.

=========  ==========  =======================  ====
Written    Read        Least distance (cycles)  Word
=========  ==========  =======================  ====
pair 0     pair 1      118                      96
pair 1     pair 2      406                      24
pair 2     pair 3      478                      6
pair 3     stage 8     499                      1
=========  ==========  =======================  ====

Stage 8 has the twiddle 1 and needs no multiplier. It reads the two words
2g and 2g + 1 of butterfly g (g = 0 to 255) every two cycles and gives A'
and B' on consecutive cycles, one result a cycle. Its results are not
written back. An inverse transform sends them to the lag port (section
3.4), and the forward transform writes S[k] into word k of the 512x64.

A phase accesses its region of the transform banks as given in the
following table. Release 2.1 ran stages 0 to 7 one at a time and read and
wrote every word in each of them, 4,096 reads and 4,096 writes a phase.

========================  =====  ======
Step                      Reads  Writes
========================  =====  ======
stages 0 to 7             2,048  2,048
stage 8                   512    0
product or capture        0      512
========================  =====  ======

The pairs add the registers in the following table to the engine, and a
2:1 multiplexer on each of the 64 operand bits, which selects the banks'
words or the first stage's results.

====================  ====  ==============================================================
Register              Bits  Content
====================  ====  ==============================================================
held lower result     32    B' of a group's first stage 2p butterfly, for its stage 2p + 1
second-stage flags    7     second-stage butterflies along the pipeline
butterfly flags       7     first or second butterfly of its stage along the pipeline
write count           10    second-stage writes of the transform, which name their words
lower scale           1     scale bit at the multiplier's shift input
====================  ====  ==============================================================

The engine reads bit q of the transform's scale setting (FWD_SCALE or
INV_SCALE) when it issues each butterfly of stage q. In a pair the
butterflies of two stages interleave, so a scale setting written while
stages 0 to 7 run may apply to part of a stage, and the results of that
transform are not defined. The settings must be written while no
transform runs. The top rejects a SET during a dwell with BUSY
(interface, section 3.3), and it passes a setting to the partitions only
while ctl_busy is low at all four.

3.3 Product
-----------

The product of transform j + 1 runs beside stage 8 of transform j, in
the other region, on the write ports, and reads the 512x64 at one word a
cycle. For hypothesis d the words are read in chains k0, k0 + d,
k0 + 2d, ... modulo 512. Each read gives the S of its own word, which with
the C of the word read before it gives that word's product. A chain ends
when the next word would be its first, whose S is held, so that the
chain's last product is formed in the next chain's first cycle, and the
next chain starts at its first word plus 1. Every d thus takes exactly
512 reads for 512 products (d = 0 gives chains of one word, an odd d one
chain of 512 words, d = -64 sixty-four chains of 8). The phase multiply
uses the butterfly's multiplier and twiddle table, which are free outside
stages 0 to 7. A product starts when its hypothesis is held and no
stages 0 to 7 run, and its last bank write follows its first read by 524
cycles (512 reads and 12 cycles of pipeline).

3.4 Lag order
-------------

Stage 8's butterfly g gives result m = bitrev8(g) and then m + 256, so
the 512 words of a phase leave the partition in the order of the
following table, one a cycle, in lock step at the four partitions.

===============  ===========================  ==================
Word of phase    Result m                     Accumulator bank
===============  ===========================  ==================
2g               bitrev8(g)                   g[0], 0 (0 or 1)
2g + 1           bitrev8(g) + 256             1, g[0] (2 or 3)
===============  ===========================  ==================

The top derives m from the word's place in the phase. With the
accumulator map of section 5 the words of a phase meet the banks 0, 2,
1, 3 in turn.

3.5 Schedule of a hypothesis
----------------------------

A phase runs stages 0 to 7 (2,048 cycles) and then stage 8 with its
read-out (512 cycles), while the product of the next phase starts in
stage 8's first cycle. The next phase's stage 0 starts once stage 8 has
issued its last read and the product has written its last word, 526
cycles after stage 8 started (the product's 524 and 2 cycles to start the
engine). A phase therefore takes 2,048 + 526 = 2,574 cycles at every d,
and a hypothesis of four phases 4 x 2,574 = 10,296 cycles, 6.4% under
the target of 11,000. The reference model gives the same figure
(``acq_model.py --cycles``).

With K = 1 the top sends hypothesis h + 1 while h runs. The product of
h + 1's phase 0 then starts in the first cycle of h's last stage 8 if the
command is held by then, and otherwise in the cycle after it arrives, so
that a late command delays h + 1 by its lateness alone. The first lag of
h + 1 then comes about 2,060 cycles after the last lag of h (a phase of
2,574 cycles less stage 8), and the peak finder's three passes after the
first (3 x 512 cycles and their pipeline) end 516 cycles before h + 1's
first accumulator write. With K > 1 each block brings a
new spectrum, so a hypothesis is sent to the partitions only after its
block's forward transform. A capture starts only while no hypothesis is
running or queued at the partitions, because its writes would meet those
of stages 0 to 7. A block takes 512 subband samples, one in 12 cycles, and the
forward transform stores the spectrum 2,569 cycles after the last sample.

3.6 Held peak reports
---------------------

The backpressure run of the bench holds peak reports so that the
commands they hold back arrive around the last cycle in which the next
hypothesis's first product still runs beside the last stage 8. It takes
a product of 524 cycles and a hold margin of 2,620 cycles: the product,
the last stage 8 (512), the peak finder's three passes after the first
(1,536), and 48 cycles of pipelines and command path.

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

The accumulator bank of lag n = 4m + p is m[8:7], at address
{m[6:0], p}, so that bank k holds lags 512 k to 512 k + 511 in address
order. The lag stream of section 3.4 meets the banks in the order 0, 2, 1,
3, so every four consecutive words of a phase lie in four different banks
and the read-modify-write of each bank keeps one access in four cycles.
The peak finder reads the four banks at one address a cycle, four lags at
a time, with the same map.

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
40 um between instances. The four partitions stand in two rows of two,
and a band along the south edge holds all top logic.

The die area A is fixed by the two utilizations, because the partitions'
height follows from their cells at 52% and the band's from the top's
cells at 50%. For a die of width W the ratio is therefore W^2 / A, and
only the width can be chosen. In a row of four, W is at least four
partitions and their three channels. The 512x64 SRAM at R0 (784.48 um
wide) needs 809.3 um with its halos of 10 um and the core margins, and
the next width at which a partition and its 15 um channel span a whole
number of 75.6 um strap pitches is 816.6 um (eleven pitches). That row
gave a ratio of 2.32 in release 1.0 (run top_route_10), and the first
pass, with partitions 892.2 um wide, gave 2.76. A ratio of 2 would need a
row about 3,072 um wide, or partitions about 757 um wide.

A rotated 512x64 does not give such a row, although its abstract allows
R90. At 52% a partition of width w has an area of about 901,330 um2 and a
height of 901,330 / w, so a partition 757 um wide is 1,190.7 um tall.
Standing upright, the 512x64 is 191.34 um wide and 784.48 um tall, with
all 348 of its signal pins on that long edge. A 2P bank (685.49 x
219.77 um) does not fit beside it, because the two macros alone are
876.8 um wide. Both banks stacked above it need 2 x 219.77 + 784.48 =
1,224.0 um, or 1,264.0 um with the halos between the three macros, which
is 73 um more than the partition's height. With all three macros upright
(630.9 um together) 126.1 um of the width is left, and about 101 um after
the core margins and the halos beside the logic, for the logic that their
1,100 signal pins face. A row of four therefore cannot be narrower than
816.6 um.

In two rows, W is two partitions and one channel, and the partition's
width is free above the 809.3 um that the 512x64 needs. A partition and
its column channel must span a whole number of strap pitches. For the
full-rate grade the width was chosen again from its own cell areas
(228,627 um2 in the partition with scan flops, 388,066 um2 at the top),
with the heights that the floorplan scripts derive from them, as the
following table gives.

=======  ===============  ================  ======================  =====
Pitches  Partition width  Partition height  Die                     Ratio
=======  ===============  ================  ======================  =====
19       1,421.40 um      638.82 um         2,857.92 x 1,659.42 um  1.72
20       1,497.00 um      608.58 um         3,009.12 x 1,580.04 um  1.90
21       1,572.60 um      578.34 um         3,160.32 x 1,504.44 um  2.10
22       1,648.20 um      551.88 um         3,311.52 x 1,436.40 um  2.31
=======  ===============  ================  ======================  =====

Twenty pitches are the nearest to 2, as in the half-rate grade, whose
partition had 227,762 um2 of cells. About a quarter more cell area had
been estimated for the full-rate grade, which would have called for
twenty-one pitches, but its cells take only 0.4% more area than the
half-rate ones, because it has one twiddle table in place of two and no
separate read-out and copy. The partition is therefore 1,497.00 um wide, so that with the 15.00 um column channel it spans
1,512 um and every partition's TopMetal1 straps lie on the top's. The row
channel is 15.12 um, a whole number of 0.42 um tracks. The partition's
height follows from its area at 52% (section 7.2). The band's height
follows from the top's region, which is the core less its four partitions,
channels included, held to 50% with the SRAMs taken out (plan review, row
FR-5), and is rounded up to whole rows.

The band lies along the south edge, below the south row, so no region of
the top lies between two instances and every channel is within 40 um.
The south row's ports face the band. The north row's ports face the row
channel, and the top reaches them on TopMetal1 over the south row, in a
corridor above the south row's port region (sections 7.2 and 7.3).

The outlines of the three arrangements are compared in the following
table.

================  ===============  ======================  =====  ===============
Arrangement       Partition width  Die                     Ratio  Source
================  ===============  ======================  =====  ===============
row, first pass   892.2 um         3,613.92 x 1,311.66 um  2.76   run top_route_8
row, release 1.0  816.6 um         3,311.52 x 1,425.06 um  2.32   run top_route_10
two rows of two   1,497.0 um       3,009.12 x 1,576.26 um  1.91   floorplan check
full rate         1,497.0 um       3,009.12 x 1,580.04 um  1.90   floorplan check
================  ===============  ======================  =====  ===============

7.2 Partition
-------------

The two transform banks (685.49 x 219.77 um) stand side by side along the
north edge at R0 with their pins facing south, 120.4 um apart. The 512x64
stands at the east end of the south edge at MX, so that its pins face
north, and the strip between it and the banks is 182.9 um tall. The strip
holds the butterfly engine and the product unit, which the pins of all
three macros face. The ports' region west of the 512x64 is 707.0 um wide
and holds capture, lag output, configuration and the pin registers. No
macro is rotated, because their supply pins run upright on Metal4 and are
reached by Metal5 straps.

The 128 signal ports are on Metal2 on the south edge, in interface groups
from west to east (``sb_``, ``cfg_``, core_clk and core_rst_n, ``ctl_``,
``lag_`` and ``scan_``). They are spread evenly over the free TopMetal1
tracks of the top between x = 4.0 and 694.8 um, with one track left
between groups, so that each wire of the top drops straight onto its pin.
In the partition's own x the top's tracks lie at 1.64 um + n x 3.28 um,
and a track is free when a 1.64 um wire on it keeps 1.64 um from the
2.2 um straps at 18.9 um and 56.7 um + n x 75.6 um. The range holds 171
free tracks for the 128 ports. It ends 15 um short of the 512x64, whose
halo and pins would trap a port beneath it.

The corridor runs from x = 0 to 756.0 um (ten strap pitches) over the
whole height. The top's wires over it couple to the partition's wires
below, and neither level's extraction sees that coupling (plan review,
row FR-8). An obstruction therefore keeps every signal of the partition
off Metal5 under the corridor, and the router's final layout has no Metal5
signal wire west of x = 756.48 um. The Metal5 straps over the SRAM supply
pins stay.
The coupling that remains is bounded from a field solution of the kit's
stack and covered in the partition's timing: the partition's ECO stage
sizes cells against the bound, and the corridor coupling check times the
routed partition with it (integration notes, section 10.2).

Metal3 then carries every horizontal net under the corridor. The first
placement overflowed global routing by 1,295 tracks, 1,206 of them on
Metal3 (run subband_place_6).
Holding the cells there to 35% density made it worse, with 2,385 tracks
(run subband_place_7). Metal3 is therefore derated as on a stack without
Metal5, to 0.15 in the corridor and 0.45 elsewhere, which left 3 tracks
(run subband_place_8).

A diode (sg13g2_antennanp) stands beside every input port. The north
row's inputs broke the Metal4 antenna rule, with a ratio of 208 against
200 on sb_data[18] of P2 and P3 (run top_route_11), and the partition's
own route already took about 190 of that ratio. The diode protects the
net whatever wire the top adds, and the abstract gives the pin its
diffusion area.

The abstract blocks TopMetal1 everywhere outside the corridor and, inside
it, at the 20 straps widened by the 1.64 um spacing. It is written from
the final layout. No TopMetal1 fill is placed in the corridor, as the
integration notes state in section 10.3.

The height follows from the measured area. The three macros take
451,403 um2, and the full-rate grade's cells take 228,627 um2 after the
scan flops are swapped in (227,762 um2 in the half-rate grade). At 52% of
the core less the macros this gives a height of 608.58 um with the core
margins, rounded up to whole 3.78 um rows (604.80 um in the half-rate
grade). The partition's figures are given in the following table, for
the full-rate grade's layout of run fr_subband_1.

==================================  ==============================
Figure                              Value
==================================  ==============================
Outline                             1,497.00 x 608.58 um
Die area                            911,044 um2
Cells, with scan flops              228,627 um2
Macros                              451,403 um2
Gap between the banks               120.4 um
Strip under the banks               186.7 um, 72% of the datapath cells
Ports' region                       707.0 um wide
Corridor                            x = 0 to 756.0 um
Signal ports                        128 on 171 free tracks
Input ports with a diode            87
Utilization, floorplan              51.4%
Utilization, placed                 54.6% (56.1% with spare cells)
Global route overflow               1 track
==================================  ==============================

7.3 Top
-------

The partitions stand in two columns at x = 0 and 1,512 um, all at R0.
P0 and P1 form the south row from west to east at y = 347.76 um, and P2
and P3 stand north of them at y = 971.46 um. The column channel is
15.00 um and the row channel 15.12 um. The band between the core's south
edge and the south row is 343.98 um tall in the full-rate grade (347.76 um
in the half-rate grade).

The four accumulator SRAMs stand along the south edge at MX, so that
their pins face north, in two pairs 1,000 um apart as in release 1.0
(x = 151.2 to 1,004.6 um and 2,004.5 to 2,857.9 um). The SRAMs of a pair
stand 20.2 um apart. The plan put both pairs together at the band's
centre, which overflowed global routing by 10,742 tracks in the first
pass (run top_route_1).

The lane capture, the FIFOs and the lane clock muxes sit at the west end
of the band (x = 0 to 150 um) beside the lane pins, and the tracking and
report port registers at its east end (x = 2,909 to 3,009 um). The
tracking path's relay registers sit near a third and two thirds of the
width. Each partition's relay registers stand in the band below its
column's ports, the south row's at the band's top edge and the north
row's 40 um below them, so that the buses of all four partitions pass the
same single relay stage. The stitch, analysis bank, sequencer and
accumulator logic fill the rest of the band.

The north row's buses climb to TopMetal1 in the band, cross the south row
in its corridor and drop onto their pins through via stacks in the row
channel. core_clk reaches the north row the same way. The top's TopMetal1
tracks lie at a pitch of 3.28 um, the layer's least width and space of
1.64 um each. TopMetal1 is not derated in global routing, because a derate
of 0.15 left fewer tracks than wires in parts of the corridor, with 1,570
tracks of overflow on TopMetal1 (run top_place_6). Metal2 to Metal5 are
kept off the partitions' edge margins and off the column channels above
the band, because the router led some of the north row's buses up them
past their capacity, with 498 tracks of overflow on Metal2 and 159 on
Metal4 once TopMetal1 was no longer derated (run top_place_7). After both
changes global routing left 4 tracks of overflow (run top_place_8).

The floorplan check measures the corridor's use from the partition's
abstract, as the free TopMetal1 tracks over each south-row partition
against the 128 wires to the partition north of it. It finds 186 free
tracks over P0 and 187 over P1, a use of 69% and 68% against a limit of
75%.

The top's figures are given in the following table, for the full-rate
grade's layout of run fr_top_1.

==================================  ==================================
Figure                              Value
==================================  ==================================
Die                                 3,009.12 x 1,580.04 um
Die area                            4,754,530 um2
Aspect ratio                        1.90
Band                                343.98 um
Partition columns (x)               0 and 1,512.00 um
Partition rows (y)                  347.76 and 971.46 um
Column channel                      15.00 um
Row channel                         15.12 um
Cells, with scan flops              388,066 um2
SRAMs                               318,880 um2
Corridor use over P0 and P1         69% and 68% (limit 75%)
Utilization, floorplan              49.7%
Utilization, placed                 52.7% (54.3% with spare cells)
Global route overflow               281 tracks, routed clean
==================================  ==================================

7.4 Spare cells
---------------

From release 1.3 both levels hold clusters of spare cells, so that a
change after tape-out can be made in metal only. A cluster lies within
100 um of every standard-cell location, on a triangular grid of 170 um
whose covering radius is 170 / sqrt(3) = 98 um, with clusters added where
the rows' edges leave a location farther away. The clusters count in the
placed utilization and not in the synthesized cell count. Their contents
and places are given in the integration notes, section 9. The lane
clock muxes of release 1.3 stand at their clock pins, and each lane's
eight capture sinks hang on a buffer of their own after the mux, so that
the data meets the clock well inside the 0.8 ns window (section 9).

7.5 Size
--------

The planned sizes of both levels are those of the full-rate grade's
first synthesis (``make cells``, commit c34ace6), which the following
table sets beside the requirements' estimates and the half-rate grade.
Counts are cells without macros, before scan and layout.

============  ==========  ===========  ==================  ============
Level         Estimate    Full rate    Half rate (1.3.1)   Locked limit
============  ==========  ===========  ==================  ============
acq_subband   15,000      15,044       13,812              30,000
acq_top       14,000      17,761       18,047              28,000
============  ==========  ===========  ==================  ============

The partition is 0.3% over its estimate, and the top 1.27 times its
estimate, as in the half-rate grade, because its analysis bank, stitch
and accumulator pipelines hold 4,098 registers. The partition's synthesis
later times its late paths 12% longer for the corridor's coupling
(section 7.2), which gives 15,247 cells. In release 2.0 the top,
synthesized against the closed partition's timing views, has 17,649
cells, and the partition's layout adds 583 hold cells in its ECO stage,
which holds 0.15 ns of hold for the corridor's coupling.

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

9.1 Clock-tree transition
-------------------------

Every pin of the clock trees, from the clock port through buffers,
inverters, clock gates and muxes to the register and SRAM clock pins, must
have a transition of at most 0.30 ns at every corner in both modes. The
constraints of both levels set this limit on every clock, and the layout
flow builds and repairs the trees against it at the slow corner.

The limit is derived from the figures of the kit's views in the following
table.

==============================================  ====================================
Figure                                          Value
==============================================  ====================================
input transition range of the cell tables       0.0186 to 2.5074 ns
max_transition of every cell pin                2.5074 ns
delay table points below 0.5 ns                 0.0186, 0.0966, 0.174 and 0.329 ns
clock transition points of the flops' checks    0.0186, 0.516, 1.263 and 2.5074 ns
max_transition of the SRAM clock pins           0.595 ns (slow), 0.476 ns (typical)
                                                and 0.38 ns (fast)
==============================================  ====================================

The cells' own limit is the end of their tables, so it bounds nothing. At
0.30 ns every arc of a tree is read below the fourth point of its delay
table, where the points lie at most 0.16 ns apart, and every setup, hold
and removal check of a flop within its first interval. The limit is 21%
under the SRAM clock pins' limit at the fast corner, the tightest of any
clock pin, and about 1.5 times the worst transition of the top's core_clk
tree as built.

The worst transition of each tree on the layout of release 1.0 is given in
the following table, in ns, against the limit.

=========  =====  ===========  =====  =======  =====  =====
Clock      Mode   Level        Slow   Typical  Fast   Limit
=========  =====  ===========  =====  =======  =====  =====
core_clk   func   acq_top      0.205  0.139    0.129  0.30
core_clk   func   acq_subband  0.430  0.263    0.161  0.30
l1_fclk    func   acq_top      0.082  0.054    0.038  0.30
l5_fclk    func   acq_top      0.091  0.061    0.042  0.30
scan_clk   shift  acq_top      0.701  0.411    0.238  0.30
scan_clk   shift  acq_subband  0.430  0.263    0.161  0.30
=========  =====  ===========  =====  =======  =====  =====

Release 1.0 misses the limit in two places. In each partition one clock
gate drives the root buffer of its branch from about 0.3 mm away. At the
top, scan_clk runs from its input buffer to the three clock muxes without
a tree, because the layout's constraints define no scan_clk.
