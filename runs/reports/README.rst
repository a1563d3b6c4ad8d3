.. ===========================================================================
.. README.rst : report excerpts of the routed block
.. ===========================================================================

==========================
Report excerpts
==========================

The files in this folder are copies of reports written on the release
build of release 1.2 (commit 713e6d2, the partition's layout that of run
subband_route_5 and the top's that of run top_route_18), with the
parasitics of its sign-off runs. ``corridor_extraction.txt`` alone comes
from the release build of release 1.1 (commit 238b654). They are regenerated into
build/reports/ by the make targets in the following table.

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
signoff_*.txt           signoff run           verdict lines of the last whole sign-off runs
eco.txt                 make layout-...       the ECO stage's record of each level, before and
                                              after, and against sign-off's modes
======================  ====================  ===================================================
