.. ===========================================================================
.. eco_bench_1.rst : slip count bench on releases 1.3 and 1.3.1
.. ===========================================================================

===========
eco_bench_1
===========

1 Run
=====

Release 1.3.1 clears both lane slip counts when a START starts a dwell
(interface, section 5, register STATUS). The bench change for it is
``eco/slip_clear_bench.patch``. It adds the run ``slip_clear`` (section 5)
and changes the dwell-end check of the lane_reset run, which expected the
count seen before START plus one and now expects the one slip made in the
dwell. The patch applies without fuzz to release 1.3's ``tb/``, with the
options that the ECO's source step uses.

The bench was built by ``tb/run_bench.sh`` (Verilator) in copies of the
checkout outside ``build/``. One copy held release 1.3 with the bench
patch alone, and the other held the bench patch and
``eco/slip_clear_rtl.patch``. Every run used seed 1 (``+seed`` left at 1,
``+verilator+seed+1`` from the script) unless the tables say otherwise.

2 Release 1.3
=============

On release 1.3's RTL the new run stops at the first status report after
START. The runs were made with the following command::

    patch -p1 --forward --batch --fuzz=0 -i eco/slip_clear_bench.patch
    tb/run_bench.sh "+test=slip_clear" "+test=slip_clear +max_errors=100" \
        "+test=review" "+test=lane_reset" "+test=lane_reset +max_errors=100" \
        "+test=tracking" "+test=packets +seed=3"

The first run printed::

    BENCH FAIL cycle 3267: START accepted: status 00003022 gives slip counts L1 2 and L5 3, expected 0 and 0

With ``+max_errors=100`` the run goes on to 25 failures, one at every
count that it checks after the first START, among them::

    BENCH FAIL cycle 15409: START rejected with BUSY: status 00005036 gives slip counts L1 3 and L5 5, expected 1 and 2
    BENCH FAIL cycle 36566: dwell-end report: status 00005034 gives slip counts L1 3 and L5 5, expected 1 and 2
    BENCH FAIL cycle 37653: L5 underflow in the cycle of START, dwell-end report: status 0000a051 gives slip counts L1 5 and L5 10, expected 0 and 0
    BENCH FAIL cycle 39056: L1 underflow in the cycle of START, dwell-end report: status 0000e0a1 gives slip counts L1 10 and L5 14, expected 0 and 0
    BENCH FAIL with 25 errors

The lane_reset run fails at three of its four slips in a dwell, because
the counts run on from the earlier slips::

    BENCH FAIL cycle 199466: dwell-end slip counts L1 1 and L5 1 after one slip of L1 in the dwell
    BENCH FAIL cycle 235876: dwell-end slip counts L1 2 and L5 1 after one slip of L1 in the dwell
    BENCH FAIL cycle 272287: dwell-end slip counts L1 2 and L5 2 after one slip of L5 in the dwell

3 Release 1.3.1
===============

With both patches every run passes. The results on both releases are
given in the following table. Release 1.3.1 was also run through
``designs/acq_top_eco.json``, whose run list contains ``+test=slip_clear``,
on a copy of the sources made as the ECO's source step makes
``build/eco/src``. There the 12 runs took 58.9 s, with 0 failed.

==========================================  ==================  =============
Run                                         Release 1.3         Release 1.3.1
==========================================  ==================  =============
slip_clear                                  FAIL (25 errors)    pass, 0.66 s
slip_clear, seeds 2 to 6                    not run             pass
slip_clear, seed 7 with random start state  not run             pass
lane_reset                                  FAIL (3 errors)     pass
review, tracking, packets                   pass                pass
workload, accumulate, peaks, cases          not run             pass
core_reset, backpressure, queue             not run             pass
==========================================  ==================  =============

The four-state simulator of the flow (``tools/``) gave the same first
failure on release 1.3 and ``BENCH PASS`` for slip_clear, lane_reset and
review on release 1.3.1. It exits with 0 after ``BENCH FAIL`` too, because
the bench reports by its closing line, so its verdict was read from that
line as ``tb/run_bench.sh`` reads it.

4 START's cycle
===============

A START is taken in cycle a when its header is offered and cmd_ready is
high in cycle a. An underflow is the scheduled read three cycles after
the last read (interface, section 2.1). Because a read in cycle t is valid
at the port in cycle t + 4, the underflow falls in the cycle before the
last valid. The bench stops a lane clock at a fixed point of the lane's
read cadence, where the lane clock stands in a fixed phase to core_clk.
A first stop of each lane measures the delay to the underflow, which was
14 cycles for both lanes at every seed. Later stops queue START for the
cycle that puts the underflow one cycle before, in, or one cycle after
START's cycle. The run fails if the underflow measured at the port or the
cycle in which START was taken differs from the plan.

Both releases keep bit 2 of the status word clear for an underflow of the
selected lane up to START's cycle, and set it for one in the cycle after.
The count of release 1.3.1 changes at the same cycle, as the following
table of dwell-end status words shows (the dwell is on L1 and is ended by
STOP).

====================================  ===========  =============
Underflow                             Release 1.3  Release 1.3.1
====================================  ===========  =============
L5, one cycle before START            0000_8041    0000_0001
L5, in START's cycle                  0000_a051    0000_0001
L5, one cycle after START             0000_c061    0000_1001
L1, one cycle before START            0000_d081    0000_0001
L1, in START's cycle                  0000_e0a1    0000_0001
L1, one cycle after START             0000_f0c5    0000_0015
====================================  ===========  =============

The first tries of the run found a fault in the bench. A lane clock that
was stopped again within about 30 cycles of its restart gave no
underflow, because the read cadence had not yet started. Release 1.3
showed it as an L1 count that did not rise, and release 1.3.1 as a
failure of the count before START. The bench now waits 100 cycles after
every restart.

Not checked: only underflows are placed next to START, since the cycle of
an overflow cannot be read at the port. A count saturated at 255 is not
cleared by START in any run. The cases in ``tests/cases`` were not made
again from the patched model, and the bench compares only bits 2:0 of
their status words. Coverage and mutants of the patched RTL were not
run.

5 The slip_clear run
====================

The run uses dr1_delay_0, a dwell on L1, and keeps its own count of the
slips that every status word must show. Each slip stops a lane clock for
40 cycles, so that the lane's FIFO underflows once. The steps are listed
in the following table.

=================  ==============================================  ================================================
Step               Stimulus                                        Checks
=================  ==============================================  ================================================
Power-on           STATUS                                          both counts 0
Before START       L1 stopped twice, L5 three times                STATUS gives 2 and 3, bits 2:0 clear
START accepted     START placed as in every case                   STATUS gives 0 and 0, bit 1 set
Within the dwell   L5 slip 2,000 cycles after START, L5 underflow  BUSY error reports, STATUS gives 1 and 2 with
                   in the cycle of a START rejected with BUSY,     bits 1 and 2 set, unchanged after the second
                   L1 slip after 12,000 cycles, second START       rejected START
Dwell end          none                                            every report word against the case with bit 2,
                                                                   counts 1 and 2
After the dwell    STATUS, then an L5 slip and STATUS              1 and 2, then 1 and 3, bits 0 and 1 clear
Next to START      for L5, then L1, an underflow one cycle         counts raised by one before START, dwell-end
                   before, in and one cycle after an accepted      header 0x8D with 0 hypotheses and bit 0 set,
                   START, then STOP                                counts 0, 0 and 1 for the lane, 0 for the other,
                                                                   bit 2 only for L1 after START, STATUS the same
Resets             both lanes slip, L5 reset, core reset           L5 count 0 with L1 kept, all clear after the
                                                                   core reset, first command taken in cycle 5
=================  ==============================================  ================================================

The run takes 40,249 cycles and about 0.5 s. The lane_reset run's four
slips in a dwell now require the dwell-end status to show a count of 1 for
the lane that slipped and 0 for the other.
