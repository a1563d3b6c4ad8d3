.. ===========================================================================
.. ready_queue_1.rst : cmd_ready against owed reports, interface 3.3
.. ===========================================================================

=============
ready_queue_1
=============

1 Run
=====

Release 2.3's interface, section 3.3, said that cmd_ready "is also low
while 2 or more error, status or STOP reports are owed, each counted from
the cycle in which its header is taken to the cycle in which its last
word is taken". An issue reported that the design keeps the link open
with 2 and 3 reports owed. ``ready_queue_tb.sv`` (``make ready-queue``,
simulation checks, section 8) was written to measure it on release 2.3's
RTL, which this change leaves as it is.

With rpt_ready low, two headers of unknown type around two STATUS
headers were offered back to back, then a STOP. The bench counts a report
as owed from the cycle after its header is taken, so the count in each
line is that of the cycle shown::

    cycle 8: cmd_valid 1 cmd_ready 1 cmd_data 70000000 owed 0 rpt_valid 0 rpt_ready 0
    cycle 9: cmd_valid 1 cmd_ready 1 cmd_data 50000000 owed 1 rpt_valid 0 rpt_ready 0
    cycle 10: cmd_valid 1 cmd_ready 1 cmd_data 50000000 owed 2 rpt_valid 0 rpt_ready 0
    cycle 11: cmd_valid 1 cmd_ready 1 cmd_data 73000000 owed 3 rpt_valid 0 rpt_ready 0
    cycle 12: cmd_valid 1 cmd_ready 0 cmd_data 40000000 owed 4 rpt_valid 1 rpt_ready 0

The old sentence fails under either count. With the bench's count, 2
and 3 reports are owed in cycles 10 and 11 with cmd_ready high. Counted
from the header's own cycle, as the old sentence counted, 2, 3 and 4 are
owed in cycles 9 to 11, all with cmd_ready high. cmd_ready stayed low with 4 owed until rpt_ready rose in cycle 56, the
STOP was taken in cycle 59, and the five reports left in the order of
their headers.

The bench then sent 20,000 packets at full rate (unknown type, STATUS,
STOP, and SET of PEAK_WINDOW with its payload word), with rpt_ready high
in 35% and 90% of the cycles in turns of 4,000 cycles. Its report::

    owed 0: cmd_ready high 211 cycles, low 0 cycles
    owed 1: cmd_ready high 157 cycles, low 0 cycles
    owed 2: cmd_ready high 4410 cycles, low 284 cycles
    owed 3: cmd_ready high 20445 cycles, low 20157 cycles
    owed 4: cmd_ready high 0 cycles, low 53812 cycles
    most owed 4, 15015 headers, 15015 reports
    READY QUEUE PASS

The same run on release 2.3's final netlists of both levels
(``make ready-queue-final`` in the working build, whose top netlist is
byte for byte the release build's) gave the same counts.

2 Cause
=======

The decoder's ready flop looks one word ahead. A header taken in cycle n
is checked in cycle n + 1 and pushes its report into the 4-slot queue
then, and a report leaves the queue in the cycle after its last word is
taken. cmd_ready for the next cycle is set when the queue's count after
this cycle, plus one for a word taken in this cycle, is at most 3. Room
is thus kept for the word in flight, so the queue never overflows and
cmd_ready is always low with 4 reports owed. Through the queue it is
low with 2 or 3 owed only in the cycle after a report's last word was
taken, while that report still holds its slot, or when the word taken in
the cycle before owes no report, such as a SET's payload word. The
design is right for a host. The sentence was not.

3 Change
========

Documents only. Interface 3.3 now says that cmd_ready may be low while
2 or more of these reports are owed and is low while 4 are owed, each
counted from the cycle after its header is taken. The outcome table's
row for a full error queue stands. The bench stays as a CI step
(``make ready-queue``) and as a step of ``make signoff`` on the final
netlists (``make ready-queue-final``).

=================================  ============================  ============================
Sentence against the design        Before (release 2.3's text)   After
=================================  ============================  ============================
Low with 2 or 3 owed               required, high in 24,855      allowed, low in 20,441
                                   cycles of the run             cycles of the run
Low with 4 owed                    implied                       required, low in all 53,812
Queue size                         not stated                    4, by the owed count
=================================  ============================  ============================

The bench was seen to fail on an RTL copy whose decoder keeps room for 4
reports instead of 3 (``queue_demand <= 4``): cmd_ready was high with 4
owed in cycle 12, 5 were owed from cycle 13, and the STOP was taken while
the four reports were held (77,902 errors).

4 Not checked
=============

No dwell ran, so the peak and dwell-end reports of a dwell, a STOP that
ends a dwell, BUSY errors and code loads were not part of the run, nor
were LENGTH and ARGUMENT errors. The runs have no delays. The bench does
not judge in which cycles cmd_ready is low with 2 or 3 reports owed,
since the interface leaves that open.
