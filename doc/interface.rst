.. ===========================================================================
.. interface.rst : ports, registers, packets and resets
.. ===========================================================================

=================================
Moissanite-ACQ interface
=================================

This document specifies what is seen at the ports of ``acq_top`` and of its
partition ``acq_subband``, fully enough to verify the block from its pins.
The arithmetic behind the results is given in the specification, section 4.

1 Top-level ports
=================

The ports of ``acq_top`` are listed in the following table. Every input and
output is synchronous to the clock named in the last column, except where
the table says otherwise.

=====================  ===  =====  ======================================  ==========
Port                   Dir  Width  Function                                Clock
=====================  ===  =====  ======================================  ==========
core_clk               in   1      main clock, 116.622 MHz                 ..
core_rst_n             in   1      core reset, active low                  async
scan_clk               in   1      shift clock, 25 MHz                     ..
l1_fclk                in   1      L1 forwarded clock, 38.874 MHz          ..
l1_rst_n               in   1      L1 lane reset, active low               async
l1_data                in   4      I on the rising, Q on the falling edge  l1_fclk
l5_fclk                in   1      L5 forwarded clock, 38.874 MHz          ..
l5_rst_n               in   1      L5 lane reset, active low               async
l5_data                in   4      I on the rising, Q on the falling edge  l5_fclk
trk_l1_sample          out  8      L1 sample, I in 7:4 and Q in 3:0        core_clk
trk_l1_valid           out  1      trk_l1_sample holds a sample            core_clk
trk_l5_sample          out  8      L5 sample, I in 7:4 and Q in 3:0        core_clk
trk_l5_valid           out  1      trk_l5_sample holds a sample            core_clk
trk_stamp              out  16     read-cycle stamp of both lanes          core_clk
cmd_data               in   32     command word                            core_clk
cmd_valid              in   1      cmd_data holds a word                   core_clk
cmd_ready              out  1      the block takes the word                core_clk
rpt_data               out  32     report word                             core_clk
rpt_valid              out  1      rpt_data holds a word                   core_clk
rpt_ready              in   1      the receiver takes the word             core_clk
scan_mode              in   1      test mode, 0 in function                static
scan_en                in   1      shift enable                            scan_clk
scan_in                in   8      scan chain inputs                       scan_clk
scan_out               out  8      scan chain outputs                      scan_clk
=====================  ===  =====  ======================================  ==========

Lane samples are 4-bit two's complement values (-8 to 7) for I and for Q.
The value on a lane's data pins at a rising edge of its forwarded clock is
I, and the value at the following falling edge is Q of the same sample.

Both links (cmd and rpt) transfer a word in every cycle in which valid and
ready are both high. Once asserted, valid stays high and the word stays
unchanged until it is taken. Ready may change at any time.

2 Tracking port
===============

2.1 Read cadence
----------------

Each lane has an 8-entry crossing FIFO. Its read side starts reading when
its view of the fill (the synchronized write pointer less the read pointer)
reaches 4, and from then on reads in every third core_clk cycle. The
cadence stops only when

* a scheduled read finds the FIFO empty (underflow); reading starts again
  when the fill reaches 4,
* a scheduled read sees a fill of 7 or more (overflow); that read and the
  reads in every following cycle are discarded while the fill is above 4,
  and the read at fill 4 is kept and restarts the cadence,
* the lane or the core is reset.

With core_clk locked to three times the lane rate, the fill stays within
4 +/- 1 and neither case occurs. An underflow or overflow increments the
lane's slip count (section 5, register STATUS). A sample is written at
the lane edge after its Q, so a lane clock that stops keeps its last
sample until it runs again, and the scheduled reads meanwhile underflow.

2.2 Latency and stamp
---------------------

A sample read in core_clk cycle t appears on trk_lN_sample with
trk_lN_valid high in cycle t + 4, exactly. The stamp counter is a 16-bit
count of core_clk cycles that wraps and increments in every cycle.
Counting the cycle in which core_rst_n rises as cycle 0, the counter is 0
in cycle 2. In every cycle, trk_stamp shows the counter
value of four cycles earlier, so a valid sample's stamp is the counter in
its read cycle. trk_stamp is 0 from the fall of core_rst_n to cycle 6. Both lanes share trk_stamp. Both lanes may be read in the
same cycle, and then both valids are high together with one stamp.

Samples that the overflow drain discards never appear on the port.
trk_lN_valid changes only at rising core_clk edges, except that it falls
with core_rst_n and stays low while the core is in reset. After a fall of
l_N_rst_n it is low from the third rising core_clk edge (the fourth where
the fall lies within the synchronizer's setup window of the first edge)
until the first sample after the lane reset. A read made before then
appears in full and in order in cycle t + 4 or not at all. The reads of
the last 3 cycles before the lane reset reaches the read side, whose
samples would appear from that edge on, do not appear on the tracking
port, although they may reach the acquisition path.

3 Command link
==============

3.1 Packets
-----------

A command packet is a header word followed by the number of payload words
that the header gives. The header fields are given in the following table.

=======  ==========================================================
Bits     Field
=======  ==========================================================
31:24    type
23:16    argument (subband for a code load, address for a setting)
15:0     payload length in words
=======  ==========================================================

The packet types are listed in the next table.

======  ==========  ======  ====================================================
Type    Name        Length  Action
======  ==========  ======  ====================================================
0x10    CODE_LOAD   512     code spectrum of subband ``argument`` (0 to 3)
0x20    SET         1       write the setting at address ``argument``
0x30    START       0       start a dwell with the present settings
0x40    STOP        0       end the dwell at once
0x50    STATUS      0       send a status report
======  ==========  ======  ====================================================

Payload word j of a code load is C_s[j], the code spectrum of subband s at
bin j, with the real part in bits 31:16 and the imaginary part in bits
15:0, each a 16-bit two's complement value. The specification, section
4.7, says which spectrum is to be loaded.

3.2 Errors
----------

A packet that fails a check is consumed and has no effect, and the block
sends an error report (section 4.3) with the code in the following table.
When several checks fail, the first in the table is reported.

======  ==============  ==========================================================
Code    Name            Cause
======  ==============  ==========================================================
0x01    TYPE            the header's type is none of the table above
0x02    LENGTH          the length differs from the type's length
0x03    ARGUMENT        code load to a subband above 3, or SET to an unused address
0x04    BUSY            CODE_LOAD, SET or START while a dwell runs
======  ==============  ==========================================================

A packet with an unknown type is taken as a header alone, so each word of
an unknown type gives one error report. A packet with a wrong length for
its type is consumed with the number of payload words that its header
gives, so the next header is found where the host intended it. The block
cannot tell a payload word from a header, so a host that sends fewer
payload words than its header gives loses the framing of the packets that
follow, until a header of length 0 arrives at the expected place.

STOP and STATUS are accepted at any time. A STOP outside a dwell has no
effect other than its dwell-end report, which gives 0 hypotheses and
leaves bit 0 of STATUS unchanged. A SET to the read-only address 0x0C is
an ARGUMENT error.

3.3 Ordering
------------

Commands take effect in the order of their headers. A SET takes effect in
the cycle after its payload word is taken. START uses the settings and
code spectra in force when its header is taken. Every request that
meets another on one resource has the outcome given in the next table.

===================================  ========================================================
Requests that meet                   Outcome
===================================  ========================================================
code load or SET during a dwell      rejected with BUSY; the dwell goes on unchanged
START during a dwell                 rejected with BUSY
STOP during a dwell                  the dwell ends; partial results are not reported
both lanes read in one cycle         both samples leave in the same cycle with one stamp
lag writes and the peak scan         the scan of hypothesis h ends before the first lag of
                                     hypothesis h + 1 is written; the sequencer delays the
                                     hypothesis if needed
report back-pressure                 hypothesis h + 1 is not started until the report of
                                     hypothesis h - 1 has been taken; no report is lost
error report while a report is sent  reports are whole packets and never interleave; a peak
                                     report that is ready goes first
error reports with the queue full    cmd_ready stays low until the queue has room
===================================  ========================================================

cmd_ready is low during the core reset and, counting the cycle in which
core_rst_n rises as cycle 0, in cycles 0 to 4. A word offered in cycle 5
is taken at the rising edge that ends it. cmd_ready may also be low for a
cycle when a word with 0x10 or 0x20 in bits 31:24 arrives while the
partitions are busy, because the decoder decides one word ahead whether a
code or setting word may follow, and, after a STOP that ends a dwell, for
up to 6 cycles, ending by the seventh cycle after the STOP is taken, while
such a word waits for the partitions to finish the abort. It may also be
low while 2 or more error, status or STOP reports are owed, and is low
while 4 are owed, each counted from the cycle after its header is taken
to the cycle in which its last word is taken.

Error, status and STOP reports leave in the order of their headers. A
CODE_LOAD, SET or START whose header is taken once the dwell-end report's
header has been offered is not rejected with BUSY.

4 Report link
=============

4.1 Peak report
---------------

After the last block of each hypothesis, the block sends one peak report.
Its words are listed in the following table.

=====  ======================================================================
Word   Contents
=====  ======================================================================
0      header: type 0x81 in 31:24, hypothesis number h in 23:16, length 9
1      Doppler offset d of the hypothesis in bins, 32-bit two's complement
2      lag of the strongest peak, 32-bit two's complement (-1,024 to 1,023)
3      magnitude of the strongest peak, unsigned 32 bits
4, 5   lag and magnitude of the second peak
6, 7   lag and magnitude of the third peak
8, 9   lag and magnitude of the fourth peak
=====  ======================================================================

The argument field of the header is the hypothesis number modulo 256.
Bit 15 of the header's length field is never set. d (-64 to 63) is
sign-extended to 32 bits.

4.2 Dwell-end report
--------------------

When a dwell ends, the block sends the header 0x8D in bits 31:24, the
number of hypotheses whose peak scan completed (modulo 256; a hypothesis
cut short by STOP is not counted) in 23:16, and length 1, followed by
one status word (section 5, register STATUS) sampled at the end, with
bit 1 clear. A dwell
ended by STOP has bit 0 of that word set. Its slip counts are those of
the dwell (section 5).

4.3 Error report
----------------

An error report is the header 0x8E in bits 31:24, the error code in 23:16
and length 1, followed by the offending header word.

4.4 Status report
-----------------

A status report is the header 0x85 with 0 in bits 23:16 and length 1,
followed by the STATUS word as it stands in the cycle before that word is
offered.

5 Settings
==========

The settings are written by SET packets. They are listed in the following
table with their reset values. Unused bits are written as 0 and ignored.

=======  ============  =====  ===========  ===================================================
Address  Name          Bits   Reset        Function
=======  ============  =====  ===========  ===================================================
0x00     BAND          1      0            lane of the dwell: 0 for L1, 1 for L5
0x01     NCO_FREQ      32     0            carrier phase step for each input sample
0x02     DWELL_K       8      1            blocks for each hypothesis, 1 to 255 (0 is read as 1)
0x03     SPACING       24     38,874       N, input samples between block starts
0x04     HYP_FIRST     7      0            Doppler offset d of hypothesis 0, -64 to 63
0x05     HYP_STEP      7      1            d step between hypotheses, -64 to 63
0x06     HYP_COUNT     8      1            hypotheses in the dwell, 1 to 255 (0 is read as 1)
0x07     PEAK_WINDOW   10     8            W, least circular distance between reported peaks
0x08     FWD_SCALE     9      0x0AA        forward transform stages that halve (bit q: stage q)
0x09     INV_SCALE     9      0x0FF        inverse transform stages that halve
0x0A     PROD_SHIFT    5      12           right shift after the code product
0x0B     MAG_SHIFT     5      4            right shift of the squared magnitude
0x0C     STATUS        ..     ..           read only, by STATUS packets
=======  ============  =====  ===========  ===================================================

A hypothesis's offset is d = HYP_FIRST + h HYP_STEP, wrapped into -64 to
63 (7-bit two's complement).

The STATUS word holds the fields in the next table.

======  ========================================================================
Bits    Field
======  ========================================================================
0       the last dwell was ended by STOP
1       a dwell runs
2       the selected lane slipped (underflow or overflow) in the dwell, also set
        when the dwell's lane is in reset in any cycle of the dwell, a lane reset
        begun before its START included
3       0
11:4    L1 slip count, saturating at 255
19:12   L5 slip count, saturating at 255
31:20   0
======  ========================================================================

The slip counts are cleared by the core reset, by the lane's own reset and
by each START that starts a dwell. START clears both counts in the cycle
in which it clears bits 0 and 2, and a slip in that cycle is not counted.
A START rejected with BUSY clears nothing. The dwell-end report then
gives each lane's slips in the dwell, and a status report outside a dwell
gives each lane's slips since the last START that started a dwell, or
since the lane's or the core's last reset if that came later. A lane's
slip count is held at 0 while its read side is in reset.

6 Dwell timing
==============

The dwell's input sample count j starts at 0 with the first read of the
selected lane's FIFO that falls at least 8 cycles after the cycle in which
the START header is taken. Block 0 starts at j = 32, so that the analysis
filter's history holds samples of the dwell only. With DWELL_K = 1 the one
block serves every hypothesis. With DWELL_K = K > 1 every block b of the
dwell (b = hK + i for block i of hypothesis h) starts at
j = 32 + q_b N, where q_0 = 0 and q_b is the least integer above q_(b-1)
for which the block start lies more than 8 samples ahead when the
partitions are ready to capture. The partitions are ready 4,465 samples
after the last sample of the block before, inside a hypothesis and at
its first block alike, when the lane delivers one sample in every three
core_clk cycles and no report is held back. A block then starts the
least multiple of N above 6,520 samples after the start of the block
before it, so that q_b - q_(b-1) is the integer part of 6,520 / N, plus
1. With N of at least 12,288 no period is skipped and q_b = b. With K > 1, N must not be 0, since no later block
could then be placed and the dwell would wait for a STOP.

The throughput figures of the specification (section 3) hold for a dwell
whose lane delivers one sample in every three core_clk cycles.

7 Resets
========

The block has three resets, one for each clock domain. Each is asserted
asynchronously and released through a synchronizer on its own clock. What
each does alone is given in the following table.

==========  ============  ====================================================================
Reset       Least length  What it clears
==========  ============  ====================================================================
core_rst_n  12 core_clk   every core_clk register of the top and the partitions, settings to
            cycles        their reset values, both crossing FIFOs on both sides, and the lane
                          slip counts. Code spectra in the partitions' SRAMs are kept.
l1_rst_n    12 core_clk   the L1 capture flops and the write side of the L1 FIFO at once,
            cycles        and the FIFO's read side and the tracking strobes within 4
                          core_clk cycles, synchronously (section 2.2).
                          The dwell, the L5 lane and all other core state go on. A dwell on
                          L1 waits for samples and marks the slip.
l5_rst_n    as l1_rst_n   as l1_rst_n, for L5
==========  ============  ====================================================================

The least length covers 4 cycles of a running lane clock, which 12
core_clk cycles exceed. A lane clock that is stopped keeps its FIFO's
write side in reset, and the FIFO empty, until it runs again.

The first cycle in which a command word can be taken after the core
reset is given in section 3.3. The first sample after a lane or core reset
is read once the fill reaches 4 again. It is the sample whose I is on the
pins at the third rising edge of the lane clock after the later of
l_N_rst_n and core_rst_n rises (the fourth where that release falls within
the synchronizer's setup window of the first edge). No port accepts a
transfer while the logic behind it is in reset. rpt_valid is low, and
rpt_data 0, from the fall of core_rst_n until the reset ends.

In mode shift (scan_mode = 1) every reset is held inactive.

8 Partition ports
=================

The ports of ``acq_subband`` are listed in the following table. All are
synchronous to core_clk and registered at the partition's pins.

================  ===  =====  ===========================================================
Port              Dir  Width  Function
================  ===  =====  ===========================================================
core_clk          in   1      core clock, scan_clk in mode shift
core_rst_n        in   1      reset, active low, at least 12 core_clk cycles, released
                                  synchronously by the top
sb_valid          in   1      sb_data holds a subband sample of the present block
sb_first          in   1      with sb_valid, the block's first sample (m = 0)
sb_data           in   24     subband sample, I in 23:12 and Q in 11:0
cfg_valid         in   1      a configuration write
cfg_kind          in   1      0: code word, 1: setting
cfg_addr          in   9      bin (code word) or setting address
cfg_data          in   32     code word C[k], real part in 31:16 and imaginary part in
                                  15:0, or setting value
cfg_ready         out  1      the partition takes the write
ctl_valid         in   1      a command
ctl_op            in   2      0: hypothesis, 1: abort
ctl_doppler       in   7      Doppler offset d of the hypothesis
ctl_ready         out  1      the partition takes the command
ctl_busy          out  1      a capture, transform or hypothesis is running or queued
ctl_block_ready   out  1      a block spectrum is stored
lag_valid         out  1      lag_data holds a result
lag_data          out  32     y_(s,p)[m], real part in 31:16, imaginary part in 15:0
scan_mode         in   1      test mode
scan_en           in   1      shift enable
scan_in           in   4      scan chain inputs
scan_out          out  4      scan chain outputs
================  ===  =====  ===========================================================

The partition's scan_mode is read by nothing inside it, because the top
holds the partition reset inactive in mode shift; it is kept so that the
partition's ports match its abstract. The partition settings are FWD_SCALE
at address 0, INV_SCALE at 1 and PROD_SHIFT at 2. They must be written
while ctl_busy is low. The partition reads a transform's scale bits
butterfly by butterfly, so a transform that meets a new FWD_SCALE or
INV_SCALE gives results that are not defined (specification, section
3.2). The top writes them only outside a dwell and while ctl_busy is low
at all four partitions. A block is 512 samples with sb_valid high;
sb_first marks m = 0. Once all 512 are written the partition transforms
the block and stores its spectrum, and ctl_block_ready rises.

A command is taken in a cycle in which ctl_valid and ctl_ready are both
high at the partition's pins. A hypothesis command needs
ctl_block_ready; one that arrives without a stored block is dropped. The
partition holds up to three hypothesis commands besides the one that runs,
so ctl_ready stays high while one is held, and a sender that acts on a
ctl_ready seen a few cycles late loses no command. Values 2 and 3 of ctl_op
are taken and ignored. For each phase p = 0 to 3 in turn the partition
sends the 512 results y_(s,p)[m] in 512 consecutive cycles with lag_valid
high, in the order of the last transform stage: word 2g of a phase is
m = bitrev8(g) and word 2g + 1 is m = bitrev8(g) + 256, for g = 0 to 255
(specification, section 3.4). The four partitions receive the same commands
in the same cycles and send their results in the same cycles.

ctl_busy is high from the second cycle after a hypothesis is taken until
its last result has left. ctl_busy is low by the cycle after the last lag
word, and a dropped hypothesis holds it high for at most 2 cycles. An abort acts in every cycle in which it is
offered, whatever ctl_ready shows. It ends the running work and the
queued commands, and within 4 cycles clears ctl_block_ready and
ctl_busy and stops lag_valid.

Because every pin is registered, the partition acts on a command one
cycle after it is at the pins and shows the outcome one cycle later. A
hypothesis offered in cycle c therefore runs if ctl_block_ready is high in
cycle c + 2, unless an abort is offered in cycle c + 1, and ctl_ready can
rise one cycle ahead of ctl_block_ready when a block is stored. Counting a
hypothesis from the second cycle after it is taken to the cycle before
its last lag word, or to the cycle after an abort that ends it, ctl_ready
is high in every cycle in which at most one is held and ctl_block_ready is
high in that cycle and the next. Counting each hypothesis from the cycle
in which it is offered to its last lag word, at most four are held. An
abort raises ctl_ready in the second cycle after it, with or without a
stored block.

A configuration word is taken in a cycle in which cfg_valid and cfg_ready
are both high, and cfg_kind, cfg_addr and cfg_data are ignored while
cfg_valid is low. Settings and code words take effect in the order in
which they are taken, so a setting behind a waiting code word waits for
it. While core_rst_n is low, from its asynchronous fall, cfg_ready,
ctl_ready, ctl_busy, ctl_block_ready and lag_valid are low and lag_data
is 0. Counting the cycle in which core_rst_n rises as cycle 0, cfg_ready
is high in cycle 1, and ctl_ready stays low until a block is stored. The
reset restores the settings to 0x0AA, 0x0FF and 12, keeps the code
spectrum in the memory, and discards configuration words not yet written.

A block whose first sample is offered in cycle c starts if ctl_busy is
low in cycle c + 2, and ctl_busy is then high from cycle c + 3. ctl_ready
and ctl_block_ready are low from the start of a block until its spectrum
is stored, so a block and a hypothesis never both go ahead. Once started,
the block's remaining samples are taken and ctl_busy stays high until the
spectrum is stored.
Samples that arrive while work runs are ignored. Code words that arrive
while a product or the forward transform's last stage uses the spectrum
memory wait, with cfg_ready low, and are not lost. Settings at partition addresses other
than 0 to 2 are ignored.
