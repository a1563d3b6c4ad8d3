.. ===========================================================================
.. README.rst : report excerpts of the routed block
.. ===========================================================================

==========================
Report excerpts
==========================

The folder ``fr/`` holds the same reports of the full-rate grade, written
on the layouts of runs fr_subband_2 and fr_top_2 with the parasitics of
their sign-off runs (the partition laid out at commit 3991d1c and the top
at 313f46e, in one build folder; the targets are
those of the table below, and ``bank_order.txt``, ``bank-map.txt``,
``scan-margin.txt`` and ``capture-queue.txt`` come from ``make
bank-order`` and ``make schedule-checks``), and ``fr/signoff_*.txt`` the
verdicts of the grade's whole sign-off runs. ``fr/clock_slew.txt`` is the
report's summary table only.

The other files in this folder are copies of reports written on the release
build of releases 1.3 and 1.3.1 (commit 7edf61c, the partition's layout
that of run subband_route_6, the top's that of run top_route_20, and
release 1.3.1 that top after the ECO of eco_route_4), with the parasitics
of its sign-off runs. The files whose names begin with ``eco_`` belong to
release 1.3.1. They are regenerated into build/reports/ and
build/eco/reports/ by the make targets in the following table.

======================  ====================  ===================================================
File                    Target                Contents
======================  ====================  ===================================================
lane_skew.txt           make lane-skew        data and clock arrival at each lane capture flop,
                                              slow and fast corners (the first customer result)
track_latency.txt       make track-latency    tracking latency and stamps at 8 phases of each
                        -final                lane clock, with and without jitter, on the final
                                              netlists (the second customer result)
clock_skew.txt          make clock-skew       core_clk skew and insertion over all levels
clock_slew.txt          make clock-slew       worst clock-tree transition of each clock, level,
                                              mode and corner, against the 0.30 ns limit
corridor_coupling.txt   make corridor         partition timing with the bound on the corridor
                        -coupling             coupling, first 19 lines
corridor_extraction     make corridor         partition timing on its extraction under the top's
.txt                    -extraction           corridor wires (a lower estimate), first 27 lines
flat_timing.txt         make flat-timing      flat timing of the top and four partitions, first
                                              40 lines
scan_flush_*.txt        make scan-flush-...   chain lengths and pattern results of each level
signoff_*.txt           signoff run           verdict lines of the release runs of the three
                        --release             configurations
eco.txt                 make layout-...       the ECO stage's record of each level, before and
                                              after, and against sign-off's modes
corridor_density.txt    make corridor         TopMetal1 share of each south-row corridor in the
                        -density              merged hand-off layout
eco_edits.txt           make eco-layout       release 1.3.1's patch pins, spare cells with their
                                              places, and the nets touched
eco_metal_check.txt     make eco-layout       the ECO's own check: unchanged sections, layers
                                              and nets, wiring removed and added, connectivity
eco_masks.txt           make mask-compare     masks that release 1.3.1 changes, child cells and
                                              outlines
eco_*.txt (timing)      make flat-timing-eco  flat timing, clock skew, lane skew and tracking
                        and the like          latency of release 1.3.1
======================  ====================  ===================================================
