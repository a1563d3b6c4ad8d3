.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

=================================
Moissanite-ACQ plan review
=================================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below has a failing case worked
through the plan, its severity, the fix taken into the specification, and
the test or run that covers it. Rows DR-1 to DR-9 come from the first
review. Rows PR-1 to PR-6 come from a second reading of the plan and the
requirements, in which nothing was run. Test names are runs of the
testbench (``+test=NAME``) and cases of the reference model
(``tests/cases/NAME``).

1 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - The phase twiddle with k = 0 to 511 treats bins 256 to 511 as
       positive frequencies. A noise-free code delayed by 2 samples then
       peaks at lag 0 with 1% of its energy.
     - high
     - T_p uses the signed bin k' (specification 4.5); subband s is
       centred at s fs/4.
     - cases dr1_delay_0, _1, _2, _3, _402 in run ``review``; the
       magnitude is held within 2% of an ideal correlation, not within
       rounding, because of the analysis filter (specification 4.7)
   * - DR-2
     - With K = 2 the second block was captured outside the 2,048-lag
       window of the fixed code segment, so accumulation added noise.
     - high
     - Block starts lie exactly N input samples apart (interface 6).
     - cases dr2_k2, dr2_k4 in run ``accumulate``
   * - DR-3
     - Carrier wipe-off before capture forced a new capture for each
       hypothesis, about 30,250 cycles against 22,000.
     - high
     - One stored block serves every hypothesis; the offset d is applied
       in the product (specification 4.5).
     - run ``workload`` (FIGURE hyp_cycles, block_cycles,
       hyp_interval_cycles)
   * - DR-4
     - One correlation peak spans several lags, so the four strongest lags
       were one peak four times.
     - medium
     - Greedy search with an exclusion window W (specification 4.6).
     - case dr4_two_peaks in run ``cases``
   * - DR-5
     - FIFO clears through a synchronizer in the other domain left stale
       samples with a stopped lane clock, and a lane reset raced the Gray
       pointers.
     - high
     - Each FIFO side has its own reset synchronizer, cleared by the core
       reset or the lane reset (interface 7).
     - run ``lane_reset``
   * - DR-6
     - The locked cell count is twice each level's estimate, so the size
       check admits a partition of 40,000 cells.
     - medium
     - None: the limit is a ceiling. The planned sizes are tracked by the
       project's own cell count against BFLY_CYCLES.
     - ``make cells``: 13,812 and 18,375 cells at RTL freeze
   * - DR-7
     - Partitions 840 um wide with 30 um channels missed the top's straps
       by 38 to 40 um.
     - medium
     - A partition and its channel span 907.2 um, twelve strap pitches.
     - floorplan check (strap alignment) and the grid check of
       run top_route_8
   * - DR-8
     - 840 um partitions left 27.8 um beside the 512x64 SRAM for about 100
       nets.
     - medium
     - Partition width 892.2 um, 54 um each side.
     - partition global route (subband_route_1 overflowed beside
       the 512x64; subband_route_2 cleared it)
   * - DR-9
     - The outline left a 120 um strip and wide channels, so top
       utilization was 24%.
     - medium
     - No strip, band height from area at 50%, channels 15 um.
     - floorplan check: 51.7% and 49.2% at the floorplan, ratio
       2.76
   * - PR-1
     - With N = 38,874 (not a multiple of 4) a free-running bank shifts
       the second block by 2 samples or multiplies subband s by (-1)^s.
     - high
     - Decimation and DFT phase restart on each block's first sample
       (specification 4.2).
     - cases n_mod4_0 to n_mod4_3 in run ``cases``
   * - PR-2
     - In a K > 1 dwell each hypothesis started after the previous scan,
       so later hypotheses searched other code delays.
     - high
     - Every block of the dwell starts at a whole multiple of N after the
       first; late blocks skip whole periods (interface 6).
     - case cross_hyp in run ``cases``
   * - PR-3
     - S[(k - d)] searches the opposite Doppler sign.
     - high
     - The product uses S[(k + d) mod 512] (specification 4.5).
     - case doppler_pos in run ``cases``
   * - PR-4
     - A lane reset cleared the FIFO read side asynchronously while
       core_clk logic sampled it.
     - high
     - A lane reset reaches the read side only through a core-domain
       synchronizer; the write pointer's synchronizer has one more stage
       (interface 7).
     - run ``lane_reset``
   * - PR-5
     - Reading whenever the FIFO is not empty lets jitter move single
       samples by a core cycle, 8.57 ns of inter-band bias.
     - high
     - Reads start at fill 4 and follow every third cycle (interface 2.1).
     - run ``tracking`` (jitter on both lane clocks) and
       ``make track-latency``
   * - PR-6
     - Lags 1,024 to 2,047 were read as positive delays, and lags 2,047 and
       0 counted as far apart.
     - medium
     - Lags from 1,024 are reported as n - 2,048; W is circular; the loaded
       segment and the loss against delay are stated (specification 4.6,
       4.7).
     - case negative_lag in run ``cases``
