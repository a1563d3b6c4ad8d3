.. ===========================================================================
.. README.rst : table of layout runs
.. ===========================================================================

===================
Moissanite-ACQ runs
===================

1 Runs
======

Every layout run that decided something is listed in the following table,
failed ones too. Slacks are in ns at the slow corner for setup and at the
fast corner for hold, with 5% derate and the SDC's uncertainty, from
placement estimates of the wires. Hold before the clock tree is built
reads the ideal clock and is not repaired yet. Overflow is the global
router's excess over the derated capacity of the layers (tracks, gcell
edges), taken from a trial global route of the placed design. DRC is
counted only after detailed routing. Area is the placed cell area
without macros. From the clock tree on, clocks are propagated, and hold
is read after a repair that keeps a margin of 0.1 ns. Global routing is
timed on the router's own estimates, the routed stage on the flow's
extraction, and the sign-off row on sign-off's own extraction at each
corner.

=====================  ==========  ======  ======  ======  ==========  ====  ==========
Run                    Stage       WNS     TNS     Hold    Overflow    DRC   Area (um2)
=====================  ==========  ======  ======  ======  ==========  ====  ==========
subband_place_1        placement   +0.802  0       -0.646  579 / 279   ..    231,216
subband_place_2        placement   +0.659  0       -0.619  681 / 307   ..    230,855
subband_place_3        placement   +1.054  0       -0.609  477 / 214   ..    240,723
subband_place_4        placement   +0.911  0       -0.617  57 / 57     ..    239,464
top_place_preview_1    placement   +0.204  0       -0.383  ..          ..    ..
top_place_preview_2    placement   +0.604  0       -0.132  539 / 436   ..    ..
top_place_1            placement   +0.279  0       -0.093  468 / 375   ..    ..
top_place_2            placement   +0.418  0       -0.147  404 / 311   ..    ..
top_place_3            placement   +0.550  0       +0.002  776 / 609   ..    ..
subband_route_1        global      +0.044  0       +0.100  345 / 193   ..    ..
subband_route_2        clock tree  +0.794  0       +0.100  ..          ..    253,245
subband_route_2        global      +0.601  0       +0.100  1 / 1       ..    254,107
subband_route_2        routed      +0.82   0       +0.08   ..          0     254,139
subband_route_2        sign-off    +0.571  0       +0.071  ..          0     254,140
top_place_4            placement   -1.950  -13.7   -0.063  ..          ..    ..
top_route_1            global      -0.081  -0.1    +0.100  10742/4612  ..    ..
top_route_2            global      ..      ..      ..      2889/1556   ..    ..
top_route_3            global      +0.390  0       +0.102  6 / 6       ..    ..
top_route_4            routed      +0.327  0       +0.023  1 / 1       0     435,325
top_route_5            global      -0.106  -6.0    +0.100  770 / 511   ..    ..
top_route_6            global      +0.403  0       +0.100  51 / 43     ..    ..
top_route_7            global      +0.468  0       +0.100  89 / 85     ..    ..
top_route_8            placement   +0.106  0       -0.091  ..          ..    412,379
top_route_8            global      +0.568  0       +0.100  100 / 84    ..    430,827
top_route_8            routed      +0.550  0       +0.086  ..          0     430,833
top_route_8            sign-off    +0.189  0       +0.060  ..          0     430,833
top_route_9            routed      +0.45   0       ..      130 / 116   0     435,177
top_route_9            sign-off    +0.044  0       +0.063  ..          0     435,177
subband_place_5        placement   +0.99   0       ..      2514/1031   ..    ..
subband_place_5        placement   +0.99   0       ..      43 / ..     ..    242,832
subband_route_3        global      +0.068  0       +0.100  91 / 68     ..    258,231
subband_route_3        ECO         +0.501  0       +0.065  ..          0     258,252
subband_route_3        sign-off    +0.502  0       +0.064  ..          0     258,250
top_route_10           global      ..      ..      ..      13 / 13     ..    ..
top_route_10           ECO         +0.220  0       +0.094  ..          0     ..
top_route_10           sign-off    +0.606  0       +0.061  ..          0     444,900
subband_place_6        placement   +0.804  0       ..      1295 / 747  ..    239,998
subband_place_7        placement   +0.306  0       ..      2385/1095   ..    240,185
subband_place_8        placement   +0.804  0       ..      4257/1645   ..    239,998
subband_place_8        placement   +0.804  0       ..      3 / 3       ..    239,998
subband_route_4        ECO         +0.977  0       +0.043  ..          0     253,470
subband_route_4        global      +0.383  0       +0.101  9 / 7       ..    252,356
subband_route_4        ECO         +0.839  0       +0.076  ..          0     252,356
subband_route_4        sign-off    +0.842  0       +0.084  ..          0     252,356
top_place_5            placement   -0.001  -0.001  ..      9524 / ..   ..    414,779
top_place_6            placement   +0.405  0       ..      2001/1896   ..    414,442
top_place_7            placement   +0.467  0       ..      662 / 469   ..    414,456
top_place_8            placement   +0.414  0       ..      4 / 4       ..    414,420
top_route_11           global      ..      ..      ..      27 / 26     ..    ..
top_route_11           ECO         +0.432  0       +0.100  ..          0     440,123
top_route_12           global      ..      ..      ..      19 / 17     ..    ..
top_route_12           ECO         +0.151  0       +0.089  ..          0     433,861
top_route_12           sign-off    +0.475  0       +0.050  ..          ..    ..
top_route_13           global      ..      ..      ..      34 / 34     ..    ..
top_route_13           ECO         +0.633  0       +0.082  ..          0     443,218
top_route_13           sign-off    +0.630  0       +0.035  ..          ..    ..
top_route_14           global      ..      ..      ..      16 / 16     ..    ..
top_route_14           ECO         +0.343  0       +0.070  ..          0     433,397
top_route_14           sign-off    +0.505  0       +0.070  ..          ..    ..
top_route_15           global      ..      ..      ..      12 / 10     ..    ..
top_route_15           ECO         +0.539  0       +0.060  ..          0     436,935
top_route_15           sign-off    +0.866  0       +0.057  ..          0     436,933
top_route_16           global      ..      ..      ..      24 / ..     ..    ..
top_route_16           ECO         +0.613  0       +0.068  ..          0     ..
top_route_16           sign-off    +0.661  0       +0.068  ..          ..    ..
top_route_17           global      ..      ..      ..      250 / ..    ..    ..
top_route_17           ECO         +0.610  0       +0.090  ..          0     ..
top_route_17           sign-off    +0.593  0       +0.090  ..          0     437,724
release_1_1_subband    sign-off    +0.842  0       +0.084  ..          0     252,356
release_1_1_top        sign-off    +0.535  0       +0.078  ..          0     438,653
subband_route_5        ECO         +0.839  0       +0.076  ..          0     252,492
subband_route_5        sign-off    +0.842  0       +0.084  ..          0     252,492
top_route_18           global      ..      ..      ..      261 / ..    ..    ..
top_route_18           ECO         +0.612  0       +0.097  ..          0     ..
top_route_18           sign-off    +0.705  0       +0.097  ..          ..    438,457
release_1_2_subband    sign-off    +0.842  0       +0.084  ..          0     252,492
release_1_2_top        sign-off    +0.705  0       +0.097  ..          0     438,457
subband_route_6        ECO         +0.912  0       +0.073  ..          0     ..
subband_route_6        sign-off    +0.901  0       +0.073  ..          0     259,256
top_route_19           ECO         +0.454  0       +0.084  ..          ..    ..
top_route_20           ECO         +0.675  0       +0.085  ..          0     ..
top_route_20           sign-off    +0.667  0       +0.085  ..          ..    449,984
eco_route_1            ECO route   ..      ..      ..      ..          1434  ..
eco_route_2            ECO route   ..      ..      ..      ..          0     ..
eco_route_3            sign-off    +0.666  0       +0.085  ..          0     449,984
eco_route_4            ECO route   ..      ..      ..      ..          0     ..
release_1_3_subband    sign-off    +0.901  0       +0.073  ..          0     259,256
release_1_3_top        sign-off    +0.667  0       +0.085  ..          0     449,984
release_1_3_1_eco      sign-off    +0.666  0       +0.085  ..          0     449,984
fr_subband_1           placement   +0.92   0       ..      ..          ..    ..
fr_subband_1           ECO         +1.133  0       +0.091  ..          0     ..
fr_subband_1           sign-off    +1.134  0       +0.098  ..          0     258,104
fr_top_1               ECO         +0.821  0       +0.079  ..          0     ..
fr_top_1               sign-off    +0.821  0       +0.091  ..          0     443,920
fr_subband_2           placement   +0.87   0       ..      ..          ..    ..
fr_subband_2           ECO         +1.044  0       +0.098  1 / 1       0     ..
fr_subband_2           sign-off    +1.046  0       +0.098  ..          0     261,201
fr_top_2               placement   +0.35   0       ..      ..          ..    ..
fr_top_2               global      +0.40   0       ..      281 / 161   ..    ..
fr_top_2               ECO         +0.573  0       +0.109  ..          0     ..
fr_top_2               sign-off    +0.573  0       +0.067  ..          0     446,680
cl_sub1                ECO         +1.057  0       +0.142  ..          0     ..
cl_sub1                sign-off    +1.058  0       +0.142  ..          0     264,137
cl_top3                sign-off    +0.521  0       +0.048  ..          0     ..
cl_top4                sign-off    +0.482  0       +0.077  ..          0     ..
cl_top5                sign-off    +0.412  0       +0.084  ..          0     ..
cl_top6                ECO         +0.563  0       +0.078  ..          0     ..
cl_top6                sign-off    +0.558  0       +0.077  ..          0     450,476
release_2_0 subband    sign-off    +1.058  0       +0.142  ..          0     264,137
release_2_0 top        sign-off    +0.558  0       +0.077  ..          0     450,476
fill_top1              sign-off    +0.345  0       +0.094  ..          0     452,907
fill_top1              fill        +0.169  0       +0.090  ..          0     ..
release_2_1 subband    sign-off    +1.058  0       +0.142  ..          0     264,137
release_2_1 top        sign-off    +0.345  0       +0.094  ..          0     452,907
lp_sub1                sign-off    +1.173  0       +0.162  ..          0     266,470
lp_top1                sign-off    +0.220  0       +0.088  ..          0     448,790
lp_sub2                sign-off    +1.197  0       +0.146  ..          0     268,740
lp_top2                sign-off    +0.246  0       +0.096  ..          0     448,930
lp_top2                fill        +0.144  0       +0.091  ..          0     ..
lp_sub3                sign-off    +1.319  0       +0.154  ..          0     266,864
lp_top3                sign-off    +0.341  0       +0.091  ..          0     453,145
lp_top3                fill        +0.260  0       +0.089  ..          0     ..
release_2_2 subband    sign-off    +1.319  0       +0.154  ..          0     266,864
release_2_2 top        sign-off    +0.343  0       +0.069  ..          0     456,327
release_2_2 top        fill        +0.235  0       +0.067  ..          0     ..
mend_top1              routed      ..      ..      ..      ..          467   ..
mend_top3              routed      +0.491  0       +0.077  329 / 200   0     ..
mend_top3              sign-off    +0.475  0       +0.077  ..          0     454,549
release_2_3 subband    sign-off    +1.319  0       +0.154  ..          0     266,864
release_2_3 top        sign-off    +0.475  0       +0.077  ..          0     454,549
release_2_3 top        fill        +0.374  0       +0.075  ..          0     ..
=====================  ==========  ======  ======  ======  ==========  ====  ==========

From subband_place_5 on, every run reads the kit's cell library release
0.1.4, and the partition is 816.6 um wide. The first row of
subband_place_5 is its placement with the band at 45% of the height, the
second with 75%. The ECO rows are the routed design as the ECO stage
reads it, on OpenROAD's extraction with each corner's capacitance, and
against the flow's constraints, which at the top are stricter than
sign-off's in function.

From subband_place_6 on, the partitions stand in two rows of two. The
partition is 1,497 um wide and the die 3,009.12 x 1,576.26 um
(specification, section 7). The first row of subband_place_8 is a trial
route of the same placement, whose Metal3 setting its log does not
record. The first ECO row of subband_route_4 is its first route, before
the diodes at the partition's inputs. The sign-off rows of top_route_12
to top_route_14 come from runs of sign-off's slack and electrical groups
alone, and those of top_route_16 and top_route_17 from runs of six of
its groups (placement, antenna, parasitics, electrical, slack, routing).
Placement slacks of these runs are the placer's last timing-driven
figures.

Each run has a record of its name in this folder. The two preview runs
of the top share ``top_place_preview.rst``, and top_place_2 and
top_place_3 are recorded with top_place_1 and subband_place_4, and
top_place_4 and top_route_2 to top_route_7 with top_route_1. The global
route of top_route_2 and top_route_5 stopped on its overflow. The preview
runs used a top netlist synthesized in a build folder of their own,
before the top's netlist was delivered. Further,
subband_place_7 and subband_place_8 are recorded with subband_place_6,
top_place_6 to top_place_8 with top_place_5, and top_route_13 and
top_route_14 with top_route_12. The whole sign-off of top_route_14 is
recorded with top_route_15, and top_route_17 with top_route_16. The
release_1_1 rows are the release build of commit 238b654, which rebuilt the
partition of subband_route_4 with the same figures and synthesized and
laid out the top again (record top_route_16, section 4). The ECO row of
subband_route_5 is the stage's figure after it has sized cells against
the corridor coupling bound, on the extraction without the bound. The
sign-off row of top_route_18 comes from a run of five groups (size,
placement, power, slack, routing). The release_1_2 rows are the release
build of commit 713e6d2, which rebuilt the layouts of subband_route_5 and
top_route_18 with the same figures.

From subband_route_6 and top_route_19 on, both levels hold spare cells,
and the top's lane clocks have the capture branches of top_route_19. The
sign-off row of top_route_20 comes from a run of five groups (size,
placement, power, slack, routing). The eco_route rows are the metal-only
ECO of release 1.3.1 on top_route_19 (eco_route_1) and top_route_20; their
DRC column is the router's count in the scratch session, and the sign-off
row of eco_route_3 comes from a run of ten groups of release 1.3.1's
configuration (frozen, equiv, rtl, structure, electrical, slack, antenna,
clocks, placement, routing). The release_1_3 rows are the release runs on the release build of
commit 7edf61c (record release_1_3), and eco_route_4 is release 1.3.1's
ECO in that build.

From fr_subband_1 on, the runs are of the full-rate grade (BFLY_CYCLES
= 1), with the floorplan of release 1.3. fr_subband_1 and fr_top_1 are
the first full pass, whose whole sign-off runs failed on their missing
records (and the top's on reading the partition's report while that run
was writing it). fr_subband_2 is the partition after the changes for the
corridor coupling bound and the spare cells' coverage, and fr_top_2 the
top on it with the scan stitch's synchronizer rule, both recorded with
their first runs (fr_subband_1.rst, fr_top_1.rst). The ECO row of fr_top_1
is the stage's figure against sign-off's constraints.

The cl_ runs are the closure of the grade's thin margins
(fr_closure_1.rst): cl_sub1 buffers the partition's clock port and
holds 0.15 ns of hold in the ECO stage, and cl_top3 to cl_top6 are the
top's clock tree changes on it. Their sign-off rows are from runs
limited to slack, clocks and electrical (cl_top6 and cl_sub1 also from
the recorded size, placement, power and routing groups).
The release_2_0 rows are the release runs on the release build of
commit 99267ae (record release_2_0), whose layouts are those of cl_sub1
and cl_top6.
The fill_top1 rows are the top laid out again with its rows ending inside
the outline (fill_closure_1.rst), in sign-off's slack check and in the
timing with fill (late paths on the bound of floating fill), whose
figures are the least of both levels and flat timing. The partition's
layout is that of cl_sub1. The release_2_1 rows are the release runs on
the release build of commit bd24610 (record release_2_1).
The lp rows are release 2.2's three layouts (lp_closure_1.rst), in full
sign-off runs and, for the second and third, the timing with fill
(least of both levels and flat). The release_2_2 rows are the release runs on the release build of commit
afa68bd (record release_2_2), whose partition is that of lp_sub3; its
top was synthesized against that partition's view and differs from
lp_top3.
The mend_top rows are the top of the mended RTL (mend_top_1.rst) beside
release 2.2's partition: the first layout's router left 467 violations
on TopMetal1, and the third is the one recorded, whose routed row is the
ECO stage against sign-off's constraints and whose overflow is the last
incremental global route's. The release_2_3 rows are the release runs on the
release build of commit 3dee898 (record release_2_3), whose layouts equal
release 2.2's partition and mend_top3.
