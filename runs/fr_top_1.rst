.. ===========================================================================
.. fr_top_1.rst : first full pass of the full-rate top
.. ===========================================================================

========
fr_top_1
========

1 Run
=====

The top of the full-rate grade was synthesized against the views of the
full-rate partition and laid out with the flow of release 1.3. Its first
synthesis gave 17,761 cells with 4,098 registers (release 1.3: 18,047),
and the floorplan kept two rows of two partitions, 1,497.00 um wide.

2 Floorplan check
=================

The first placement failed the floorplan check::

    FAIL regions: 2 pairs of placement regions overlap: track_west and
        sram_capture_1 (41.60 x 1.36 um); track_east and sram_capture_2
        (41.60 x 1.36 um)

The top's cells take less area than in release 1.3, so the band is one
row lower (343.98 um against 347.76 um). The tracking relay regions stood
at a fixed 80 to 120 um below the band's top edge, which now reached
into the capture strips on the accumulator SRAMs' pin edges. The regions
now start at the strips' top, found from the SRAMs and
SRAM_CAPTURE_DEPTH, and the check passed (12 region boxes, none
overlapping).

3 First whole sign-off
======================

The first whole run of ``signoff/acq_top_fr.toml`` was started while the
partition's whole run was still writing its folder, so the partition's
report could not be read::

    ERROR power    0 of 1 items passed
            error run: macro.report: there is no file build/signoff/acq_subband_fr/report.json
    SIGNOFF FAIL acq_top_fr (not signed off): 25 passed; failed: power, ir, drc,
        lvs, levels, record; not applicable: frozen, rebuilt, faults
    figures: bench_hyp_cycles=10296 ... synth_cells=17779 die_area_um2=4.7318e+06
        setup_slack_ns=0.82144 hold_slack_ns=0.090664

The five groups that read the partition's report failed on it, and the
record had no row for the new configuration. Every other group passed,
among them timing in both modes, equivalence, crossings, gate simulation,
coverage and mutants. The top's run was therefore started again only
after the partition's whole run had ended, and after its figures had been
recorded.

A second whole run, on the layout with the final partition, failed its
crossings group::

    FAIL  crossings    5 of 6 items passed
        fail reset/core_rst_n: l5_rst_n to u_l5_fifo.u_write_reset_sync.stage1:
        stage 1 of 2 (u_l5_fifo.u_write_reset_sync.stage1) must feed one
        flip-flop of its own clock and nothing else, and feeds scan_lockup_1_0,
        u_l5_fifo.u_write_reset_sync.stage2

The scan stitch orders each clock domain by place, and in this placement
the first stage of the L5 write-side reset synchronizer came last in its
domain's segment, ahead of the lockup latch into the core clock's flops.
The run was stopped there. The stitch now moves the first stage of every
synchronizer to just ahead of its second stage, so that it shifts into
nothing else, and the top was laid out again from placement (setup
+0.56 ns at the routed stage, no router violation).

4 Flow figures
==============

The layout of the final partition (fr_subband_1, section 5), after the
stitch change, read:

==================  =========  ===========
Stage               WNS (ns)   Hold (ns)
==================  =========  ===========
placement           +0.35      ..
global route        +0.40      ..
routed, ECO stage   +0.573     +0.109
shift, ECO stage    +7.907     +0.072
==================  =========  ===========

The routed stage is against sign-off's constraints at the slow corner
for setup and the fast corner for hold. The global route ended with 281
tracks of overflow on 161 gcell edges, and the router left no violation.

5 Whole sign-off of fr_top_2
============================

The top's figures were recorded first (``--only
size,placement,power,slack,routing,constrained,exceptions,bench
--record``), after the partition's whole run had passed, and the whole
run then passed::

    SIGNOFF PASS acq_top_fr: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... synth_cells=17702 die_area_um2=4.7545e+06 power_mw=100.23
        setup_slack_ns=0.57302 hold_slack_ns=0.067467

Setup is +0.573 ns in func at the slow corner and +7.896 ns in shift;
hold is +0.109 ns in func and +0.067 ns in shift at the fast corner.
Static IR drop is 0.157%, and all levels hold 77,439 cells. The mutant
group caught 93.3% and 95.0% with three survivors, for which no pin of
any top run differs (``tests/top/README.rst``). The sign-off clock group
reads 0.859 ns of skew over the top's own registers, without a limit of
its own; the project's clock skew over all levels reads 0.425 ns against
0.6 ns.

The project's own checks passed on these layouts: floorplan at both
levels, four-state reset check and tracking latency (16 of 16) on the
final netlists, scan flush at both levels, flat timing (setup +0.573 ns,
hold +0.069 ns in shift at the fast corner), clock skew 0.425 ns and
insertion 2.236 ns at the slow corner, lane skew (data at most 0.457 ns
ahead of the clock at the slow corner, 0.179 ns at the fast), clock slew
(worst 0.295 ns against 0.30 ns, at the partitions' clock root buffer
input), the scan-enable proof, the corridor coupling bound (setup
+0.251 ns, hold +0.040 ns), the bank order and the schedule checks.
Excerpts are in ``runs/reports/fr/``.
