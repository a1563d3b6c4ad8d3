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
requirements, in which nothing was run. Rows FR-1 to FR-4 come from the
review of the floorplan revision that followed the first full pass. Rows
FR-5 to FR-9 come from the review of the third arrangement, two rows of
two partitions with the band along the south edge, which replaced the
row of FR-1. Rows SC-1 to SC-5 come from the review of the spare cells
and the change in metal only of releases 1.3 and 1.3.1. Rows FG-1 to FG-5
come from the review of the full-rate grade (release 2.0), in which cases
were worked through the schedule, the memories' ports, the accumulator and
the budgets. Rows TO-1 to TO-5 come from the review of the plan for the
hand-off ready for the chip's tape-out (release 2.1). Rows PW-1 to PW-5
come from the review of the power recovery (release 2.2). Test names are runs of the testbench (``+test=NAME``) and
cases of the reference model (``tests/cases/NAME``).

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
     - ``make cells``: 13,812 and 18,012 cells at commit 28a4e76
   * - DR-7
     - Partitions 840 um wide with 30 um channels missed the top's straps
       by 38 to 40 um.
     - medium
     - A partition and its channel span a whole number of strap pitches:
       907.2 um (twelve) in the first pass, 831.6 um (eleven) since FR-1.
     - floorplan check (strap alignment) and the grid check of
       runs top_route_8 and top_route_10
   * - DR-8
     - 840 um partitions left 27.8 um beside the 512x64 SRAM for about 100
       nets.
     - medium
     - Partition width 892.2 um, 54 um each side. Since FR-1 the 512x64
       spans the core at the north edge, and the nets pass beside the
       banks in channels of 63 um.
     - partition global route (subband_route_1 overflowed beside
       the 512x64; subband_route_2 cleared it; subband_place_5 with
       43 tracks over)
   * - DR-9
     - The outline left a 120 um strip and wide channels, so top
       utilization was 24%.
     - medium
     - No strip, band height from area at 50%, channels 15 um.
     - floorplan check: 51.7% and 49.2% at the floorplan, ratio
       2.76 in the first pass; 52.0% and 49.9%, ratio 2.32 since FR-1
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
       first; late blocks skip whole periods, and a block starts at the
       least period that the readiness allows (interface 6).
     - case cross_hyp in run ``cases``; run ``k2_spacing`` of the
       schedule bench
   * - PR-3
     - S[(k - d)] searches the opposite Doppler sign.
     - high
     - The product uses S[(k + d) mod 512] (specification 4.5).
     - case doppler_pos in run ``cases``
   * - PR-4
     - A lane reset cleared the FIFO read side asynchronously while
       core_clk logic sampled it.
     - high
     - A lane reset reaches the read side and the tracking port's strobes
       only through a core-domain synchronizer; the write pointer's
       synchronizer has one more stage (interface 2.2 and 7).
     - runs ``lane_reset`` and ``tracking``, lane reset cases of
       ``make track-latency``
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
   * - FR-1
     - Two rows of two partitions around a central band leave the top's
       region of about 342 um between the rows, a channel between
       instances 8.5 times the 40 um limit.
     - high
     - The row of four is kept with channels of 15 um, and the
       partitions are narrowed to 816.6 um, the narrowest row at 52%
       and 50% (specification 7.1): 3,311.52 x 1,425.06 um, ratio 2.32.
     - ``make check-floorplan-top`` on run top_route_10: every gap
       between facing instances, the ratio and the top's utilization;
       ``make check-floorplan-subband`` for the partition's; the ratio
       stands in the README's target table
   * - FR-2
     - In the two-row draft P1's and P3's ports lay 800 to 1,580 um from
       the stitch, up to 1,750 um of wire.
     - high
     - No longer applies: in the row each partition's ports sit at the
       middle of its south edge, with relay registers in the band.
     - sign-off timing of the stitch inputs on run top_route_10; a lag
       of one subband arriving a cycle apart from the others changes
       every stitched lag, which every case of the bench compares word
       for word (the bench has no separate check of the arrival cycle)
   * - FR-3
     - Lane data matched to the 1.5 ns insertion ceiling would arrive
       0.84 to 0.87 ns after the built lane clocks (0.63 to 0.66 ns).
     - medium
     - 1.5 ns is a ceiling on insertion; each lane's data is matched to
       its clock as built, within 0.8 ns at both corners.
     - ``make lane-skew`` on the routed top at both corners
   * - FR-4
     - The two-row draft put every top pin on the band's ends, while 21
       test and clock pins stay on the south edge.
     - medium
     - No longer applies: with the row the band keeps the south edge.
     - ``make check-floorplan-top``: every port on its interface's side
   * - FR-5
     - The band was sized from release 1.0's band alone (1,064,126 um2),
       which leaves out its 49,669 um2 of channels, and then counted the
       new channels inside it. The 333 um band would run the top at 53.3%
       against 50%.
     - medium
     - The top's region is the core less its four partitions, channels
       included, and the floorplan script holds it to 50% with the SRAMs
       taken out (specification 7.1).
     - ``make check-floorplan-top`` and ``make check-floorplan-subband``
       on the two-row floorplan: ratio 1.91, band 347.76 um, utilization
       49.4% at the top and 51.8% in the partition at the floorplan
       (52.3% and 54.9% placed, runs top_route_17 and subband_route_4)
   * - FR-6
     - TopMetal1 needs 1.64 um width and 1.64 um space, not the 2.28 um
       track grid that the plan counted. With two straps per pitch a
       1,497 um partition holds about 370 wires, and the column over P0
       that lines up with P2's ports about 173, against 130 ports.
     - high
     - The top's TopMetal1 tracks are at 3.28 um. The partition's ports
       are spread under the free tracks of a corridor of ten pitches,
       sized for at most 75% use, so that each wire drops straight onto
       its pin (specification 7.2 and 7.3).
     - global route of the top, runs top_place_6 (1,570 tracks over on
       TopMetal1 with a 0.15 derate), top_place_7 (498 on Metal2 and 159
       on Metal4 up the column channels) and top_place_8 (4 tracks after
       both fixes); ``make check-floorplan-top``: 186 and 187 free tracks
       over P0 and P1 for 128 wires each, 69% and 68% use
   * - FR-7
     - The kit's TopMetal1 density rule and the platform's fill would put
       tiles in the gaps between the partition's straps, in the
       corridor's tracks, and an abstract that blocked only the straps
       would hide them until the merged DRC.
     - medium
     - No TopMetal1 fill is placed in the corridor. The partition's
       abstract blocks TopMetal1 outside the corridor and at its straps
       with their spacing, and is written from the final layout. From
       release 2.1 the block carries its own fill, with no TopMetal1 fill
       in the corridor or within 4.9 um of it (integration notes, section
       10.3).
     - ``make merged-drc``: the kit's Metal2 to TopMetal1 rules on the
       merged hand-off layout, partitions included, with no violation
       (sign-off's drc of acq_top takes the partitions as black boxes);
       the integration notes give the corridor's TopMetal1 density
   * - FR-8
     - The top's corridor wires (up to 130, switching every cycle) couple
       to the south row's wires below, which neither level's extraction
       sees. Flat timing reads the same two extractions, so it can't
       cover the coupling.
     - medium
     - No partition signal uses Metal5 under the corridor. The added
       capacitance on the partition's nets under it is bounded from a
       field solution of the kit's stack (a wire under a TopMetal1 plane,
       nothing else shielding, Miller factor 2) and timed in the
       partition, whose ECO stage sizes cells against that bound. Flat
       timing is not claimed to cover it.
     - ``make corridor-coupling`` in the release build of release 1.2
       (integration notes, section 14.2): the bound adds up to 110.7 fF
       to one net at the slow corner and leaves setup +0.136 ns in func
       at the slow corner with the capture clock's rise and hold
       +0.022 ns at the fast corner, met in both modes at both corners.
       On release 1.1's layout the same bound failed setup by 0.255 ns,
       and the earlier formula bound by 2.273 ns. ``make
       corridor-extraction`` (the kit's extraction rules with the top's
       wires copied over P0 and P1) is a lower estimate and covers
       nothing
   * - FR-9
     - The fallback with corridors along the die's west and east edges
       still led every north-row wire along the 15 um row channel, about
       62 tracks on Metal3 and Metal5 against 130 wires per north-row
       partition.
     - medium
     - Fallback dropped. If the corridor can't be routed or signed off,
       release 1.0's row (2.32) stands as the best figure, with the
       three arrangements and their causes in the pending list.
     - run records of the two-row layout (subband_place_6 to
       subband_place_8, subband_route_4, subband_route_5, top_place_5
       to top_place_8, top_route_11 to top_route_18), and both levels'
       sign-off of the two-row layout in the release builds of releases
       1.1 and 1.2
   * - SC-1
     - Routing only the touched nets on the routed top: the router also
       moves neighbouring nets and clock trunks whatever their wire type,
       removes the whole wire of a touched net, and can't lower its top
       layer on old guides. START's net crosses the die, and any Metal5
       or TopMetal1 on it would change, so the frozen layer check fails.
     - high
     - The touched nets are routed in a session of their own started
       from the DEF, with every other net held as special wiring, on
       Metal1 to Metal4 only, and the new wiring is spliced into the
       patched DEF. Via4, Metal5, TopVia1 and TopMetal1 are held. The
       router left a net unrouted, or found no access to its pins, when its
       kept wiring was held as special wiring, so a net that gains a pin is routed whole,
       and only nets with no wiring above Metal4 may gain one
       (eco_route_1, eco_route_2).
     - Sign-off's frozen group of release 1.3.1 passes in the release
       build, with 25 nets rerouted, the 25 that the edits touch, and no
       cell added, removed, moved or resized (eco_route_4)
   * - SC-2
     - Editing the RTL in place and committing release 1.3's routed
       top: the requirements forbid committed routed databases, a clean
       make would lay out new base layers from the changed RTL, the
       base's own sign-off would fail its RTL comparison and its bench,
       and nothing could rebuild the old netlist.
     - high
     - Release 1.3's RTL, scripts and configuration stay unchanged and
       make rebuilds its database, checked against the checksums
       recorded at release 1.3. The RTL, model and bench change is a
       patch in ``eco/`` applied to a copy. The ECO has its own
       configuration with the same locked limits, a frozen table and its
       own goals.
     - ``make signoff`` from a fresh clone with an empty build folder
       (release build of release 1.3.1): ``make eco-base`` matches the
       recorded checksums, and the partition, the top and the ECO end in
       SIGNOFF PASS (run record release_1_3)
   * - SC-3
     - A patch derived from a difference of synthesized netlists: gate
       and net names don't match after resynthesis, and the new counter
       logic calls for gate types and a count of XOR gates that the
       nearby clusters don't hold.
     - high
     - The patch is written by hand at each counter's lane-active input
       (lane-active AND NOT START), from cluster functions only, and the
       equivalence with the resynthesized patched RTL proves it.
     - The ECO's log lists the 11 spare cells used (two AND2, one
       inverter, eight repeater inverters, integration notes, section
       14.9). Sign-off's equiv, rtl and gatesim pass on the patched
       layout in the release build (eco_route_4)
   * - SC-4
     - The release note was to list the changed masks from the frozen
       check, which gives only pass or fail for listed layers and counts
       of cells and nets. Via4 and TopVia1 were not listed, and the
       partitions are macros in the top's DEF, so nothing showed the
       merged GDS unchanged inside them.
     - medium
     - Via4 and TopVia1 are held too, and the mask list comes from a
       per-layer comparison of the merged GDS of releases 1.3 and 1.3.1,
       which also covers the partition and SRAM outlines.
     - ``make mask-compare`` in the release build: only Metal1 to Metal4
       and Via1 to Via3 change, no child cell and nothing inside an
       outline (eco_route_4)
   * - SC-5
     - Rerouted nets can break the antenna rule again, and this top
       already needed diodes on the north row's inputs. With no cell to
       add and Metal5 held, a violation on a new branch could not be
       repaired.
     - medium
     - Each cluster holds an antenna diode, and new branches are short,
       routed from the nearest spares. A source more than 600 um from
       its gate is carried by spare inverters, which also keeps each new
       wire under the capacitance limit.
     - Sign-off's antenna group passes on the ECO layout in the release
       build, with no cell added and no spare diode used (eco_route_4)
   * - FG-1
     - Butterfly i of the fused stage 8 gives m = bitrev8(i) and m + 256
       on consecutive cycles, both in bank m mod 4, so in natural order
       the first 128 lag words of a phase all fall in bank 0, and at
       K = 2 the read-modify-write needs 256 accesses of one single-port
       bank in 128 cycles.
     - high
     - The accumulator selects its bank by m[8:7] and its address by
       m[6:0] and p, which gives the banks 0, 2, 1, 3 in turn
       (specification, sections 3.4 and 5). The peak finder reads with
       the same map.
     - ``make bank-map``: every write of 20,480 (K = 1) and 16,384
       (K = 2) at the map's bank and row, every four consecutive words in
       four banks; the bench's accumulate run with dr2_k2 and dr2_k4; the
       extra bench run queue_k2. Release 2.0: the release run of
       acq_top_fr (bench and extra bench) and ``make bank-map`` in the
       release build's ``make signoff``
   * - FG-2
     - The plan wrote S[(k - d) mod 512] in one place and
       S[(k + d) mod 512] in another; a schedule built on one and a model
       on the other fails at every d other than 0.
     - medium
     - One convention, the specification's S[(k + d) mod 512]
       (section 4.5), in the model, the RTL and the chains of section
       3.3.
     - Partition bench ``tests/subband`` runs product: all 4 x 512 words
       of every d from -64 to 63 against the model; seen to fail on
       cases written with S[(k - d) mod 512] (d = -64 to -1 differ).
       Release 2.0: the release run of acq_subband_fr (extra bench)
   * - FG-3
     - The phase twiddle exp(j 2 pi k' p / 2048) needs 2,048-point
       resolution; a shared table of 512 points lacks three quarters of
       the bins for p = 1 and 3.
     - medium
     - The shared table is the 2,048-point table of section 4.3, of
       which the butterfly reads every fourth entry, and the product
       the full resolution, outside stages 0 to 7 (an assertion in the
       RTL).
     - The same product runs at every phase; the RTL's assertion never
       fired in any run and fired on a control that let the product
       start in stages 0 to 7. Release 2.0: the release runs of both
       configurations, whose benches run with the assertion
   * - FG-4
     - The budget row 512 + gcd(d, 512) gives 1,024 reads at d = 0, and
       4 x (2,048 + 1,024 + 30) = 12,408 cycles, over 11,000.
     - medium
     - The S of each chain's first word is held and the chain's last
       product formed in the next chain's first cycle: 512 reads at
       every d, 2,574 cycles a phase, 10,296 a hypothesis.
     - Workload run FIGURE hyp_cycles 10,296; partition bench product
       runs time d = 0, 1 and -64 at 10,296 with phases of 2,574; the
       model's ``--cycles``; ``make bank-order`` checks 512 reads a
       phase in chain order. Release 2.0: the release runs of both
       configurations (goal bench_hyp_cycles) and ``make bank-order``
       in the release build's ``make signoff``
   * - FG-5
     - Queuing hypothesis h + 1 before h's last stage 8 at K = 2: its
       product would read the 512x64 while it still holds h's block, and
       a capture held back until no hypothesis is held could never
       start.
     - medium
     - The early queue applies at K = 1 only. At K > 1 a hypothesis is
       sent after its block's forward transform, and a capture starts
       only while no hypothesis is running or queued.
     - ``make capture-queue`` (K = 2): no capture starts while a
       hypothesis is held, the tightest gap 641 cycles; the extra bench
       run queue_k2 against the model; ``make scan-margin`` (K = 1):
       every later hypothesis queued before the last phase of the one
       ahead. Release 2.0: both checks in the release build's ``make
       signoff`` and the release run of acq_top_fr (extra bench)
   * - TO-1
     - The plan gave fill no space to the outline, and the platform's
       fill has none. A Metal3 fill shape on the block's east edge then
       stands 0.21 um from a chip wire that keeps its space to the
       whole-blocked abstract, against M3Fil.c's 0.42 um; on TopMetal1 a
       chip wire at 1.64 um breaks TM1Fil.c's 3.0 um. The merged DRC ran
       no filler tables, so fill against the top's wiring at a partition
       outline went unchecked.
     - high
     - Fill stays at least 0.42 um inside each level's outline on
       Metal1 to Metal5 and 3.0 um on TopMetal1; the kit's DRC on the
       merged layout also runs the deck's filler tables.
     - ``make fill-check`` on both levels' filled GDS, seen failing on a
       fill shape within 0.42 um of the outline (``tests/fill``, case
       margin); ``make merged-drc`` with the tables metalnfiller and
       topmetal1filler. Release 2.1: both in the release build's ``make
       signoff``
   * - TO-2
     - The deck steps its 800 um windows by 400 um from the layout's
       corner, so the block was judged on 22 windows at one phase. In
       release 2.0, Metal2 windows ranged from 16.86% to 30.96%, and a
       chip window 200 um off was never measured.
     - high
     - Window rules are measured with the window slid over the merged
       block in steps of 50 um, with 27% aimed over the bound of 25%;
       the least window of each layer and its place are given in the
       integration notes (section 10.4).
     - ``make fill-density`` (slid windows and the deck at its own
       phase), seen failing on a window under its bound (``tests/fill``,
       case hole). Release 2.1: the release build's ``make signoff``
   * - TO-3
     - Thinning the fill on the layers under TopMetal1 to save the
       corridor's hold thins all four partitions, and Metal5 under the
       corridor is all fill. The partition's fill can't see the top's
       corridor wires, which run 0.85 um above it and are in no
       extraction.
     - medium
     - No layer is thinned. The fill keeps a wider space from the clock
       nets only, net by net from the paths; the corridor's Metal5 fill
       is held at the tile target that the windows over it need. The
       top's extraction for timing with fill puts a grounded Metal5 sheet
       over each partition, which bounds what the top's wires above see.
     - ``make fill-timing``: the corridor bound with fill and the top's
       timing with the sheets; ``make fill-density``: windows over the
       corridor. Release 2.1: the release build's ``make signoff``
   * - TO-4
     - Running the whole fill stage again after a change in metal only
       redraws fill on every layer, Metal5 and TopMetal1 included, and
       sign-off's frozen items compare only the database, which holds no
       fill.
     - medium
     - A change in metal only keeps the base's fill, removes only the
       fill that conflicts with its wiring and fills Metal1 to Metal4
       again; the mask comparison counts each filler datatype with its
       metal; density and timing with fill are measured on the change.
     - The metal-only ECO scripts (integration notes, section 10.7);
       the mask comparison seen failing on a change of Metal5 fill
   * - TO-5
     - Sign-off extracts from the database, so every figure given to the
       chip stayed unfilled while the GDS carries fill: the hand-off
       parasitics, the model, the SDC's arrivals, clock skew, insertion,
       clock-path transition and lane skew.
     - medium
     - The hand-off views are written from the timing with fill (late
       paths on the setup bound of floating fill, early paths unfilled),
       the model's hold at the input ports is raised to the netlist's,
       and skew, insertion, clock-path transition and lane skew are
       measured on the same parasitics.
     - ``make fill-timing`` and ``make handoff-check`` (held to the
       timing with fill, sign-off's unfilled slacks shown beside); the
       read-back's hold rule seen failing on release 2.0's model (case
       model_hold). Release 2.1: the release build's ``make signoff``
   * - PW-1
     - The plan stopped the butterfly engine and the product between
       transforms. Block capture writes 512 words into the banks over
       6,144 cycles with no transform running, code loads write the
       512x64 before START, and the first product of a hypothesis runs
       524 cycles after the forward transform, all through the bank and
       512x64 port registers. With those registers gated no sample is
       written, C is not written, and phase 0 transforms stale words.
     - high
     - The memories' port registers and clock pins stay on the free
       clock. The partition's one new gate covers the product's datapath
       only, and its enable takes a start, an issue, anything in flight,
       a drain after an abort and a settings write, a cycle ahead.
     - The locked bench's runs with captures, code loads and K = 1 and
       K > 1 dwells; ``make diff-sim`` against release 2.1's RTL; ``make
       gate-check`` (no register behind a closed gate loads) and ``make
       gate-check-late``
   * - PW-2
     - A top gate open only while lags arrive stops the peak finder in
       passes 2 to 4 of a K = 1 hypothesis, so the report leaves about
       2,060 cycles late, a held report is offered twice, an abort's
       cancel is lost and the last lags in the accumulator's stages never
       reach the banks.
     - high
     - The peak finder's scan-side enable covers a scan start that is
       due, a pass in progress and a held report, and its tracker's
       enable a final lag announced a cycle early. Each relay's gates
       cover every sample, setting, command and result in flight. The
       stitch and the accumulator keep their own gates.
     - The locked bench's K = 1, back-pressure and abort runs; ``make
       diff-sim``; ``make gate-check``, and ``make gate-check-late`` on a
       copy whose peak finder enable comes a cycle late
   * - PW-3
     - The fused pairs need about 128 flops and 64 operand multiplexers
       (about 9,300 um2), which fill 53.5% of the partition's core
       against 52%, and the floorplan's rule would add three rows that
       the plan did not allow for.
     - medium
     - The partition keeps its rule of 52% in whole rows. The engine
       needed 32 result flops and 64 multiplexers, the partition grew by
       one row and the top's die with it, within the die-area goals, and
       the fill, density, corridor and hand-off were redone.
     - The floorplan check's utilization and the die-area goals at both
       levels; the README's targets table
   * - PW-4
     - 4 x 17.1 + 18.0 = 86.4 mW misses the block's 85.0 mW, the memory
       enables recover nothing, and the fusion saves 44% of the banks'
       energy, not 40%.
     - medium
     - The plan counts the memory enables as zero and asks for at least
       1.0 mW from the top's own power, from gates in the RTL on the peak
       finder, the relays and the sequencer.
     - Sign-off's power_mw goals of acq_subband_lp and acq_top_lp; the
       power table before (run record power_baseline) and after (run
       record power_recovery), by unit, class and workload phase
   * - PW-5
     - The plan put an assertion on each gate's enable in the bench,
       which is locked.
     - low
     - The assertions stand in a checker bound from ``tests/sim``.
     - ``make gate-check-late``: the checker fails on an enable one cycle
       late

