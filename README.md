# Moissanite-ACQ

Moissanite-ACQ is the frequency-domain acquisition engine of an L1/L5 GNSS
receiver, with the source-synchronous capture of both front-end lanes,
built on IHP SG13G2 for 116.622 MHz at the slow corner (1.08 V, 125 C). The
top level `acq_top` captures both lanes, passes their samples east to the
tracking channels with a fixed latency of four cycles, and splits the
selected band into four subbands. Each subband goes to one copy of the
hardened partition `acq_subband`, which transforms 512-sample blocks and
correlates them with a loaded code spectrum over Doppler hypotheses and
four fine-delay phases. The top stitches the four subbands into 2,048
full-resolution lags, accumulates their magnitudes in four SRAM banks and
reports the four strongest peaks. The block holds 16 SRAMs.

Main holds the full-rate grade, whose partitions run one radix-2
butterfly a cycle (`BFLY_CYCLES = 1`) and take 10,296 core cycles a
Doppler hypothesis against the requirements' 11,000. Release 2.3 is
commit 3dee898, release 2.2 with three faults of the top's RTL mended,
signed off in the configurations acq_subband_lp and acq_top_lp. Release
2.2 is commit afa68bd, the grade with its power recovered (section
"Building release 2.2"). Release 2.1 is commit
bd24610, the grade's hand-off made ready for the chip's tape-out
(section "Building release 2.1"), and release 2.0 is commit 99267ae
(section "Building release 2.0").
Releases 1.0 to 1.3.1 are the half-rate grade, built at their own commits
(section "Building the half-rate releases").

![Routed acq_top of release 2.3: four partitions in two rows of two above the top's band, which holds the four accumulator SRAMs along the south edge](doc/images/acq_top_routed.png)

The pictures are the routed top and partition of release 2.3's release
build, drawn there by `make pictures LAYOUT_PICTURE_STAGE=6_final`. They
show the routed databases, which hold no fill; the fill is drawn into the
GDS (integration notes, section 10.3). `make spare-picture` draws the
spare cell clusters of both levels (`doc/images/acq_top_spares.svg`,
drawn in the same build).

![Routed acq_subband of release 2.3, equal to release 2.2's: the two transform banks on the north edge, the 512x64 at the south-east, the ports' region and the top's corridor in the west half](doc/images/acq_subband_routed.png)

## Release 2.3

Release 2.3 is commit 3dee898, release 2.2 with three faults of the
top's RTL mended, each found at the block's pins, and the top laid out
again. The partition's RTL and layout are release 2.2's. It is signed off
in the configurations acq_subband_lp and acq_top_lp, with the locked
bench's new lane agent. Its release build is one `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of that commit with an empty
build folder: 31 steps passed and 0 failed in 5,247 s, and both
release runs end in SIGNOFF PASS (acq_subband_lp with 30 checks passed,
acq_top_lp with 31) on the filled GDS. Every figure of this section
comes from that build, unless it names another run. Later commits add
documents, records, excerpts and pictures, mend the wording of the
hand-off folder's generated README (b9938d8), which the next build
writes (run record release_2_3), and add the command ready check against
owed reports (`make ready-queue` in CI, `make ready-queue-final` in
`make signoff`), which passes on release 2.3's RTL and final netlists
(run record ready_queue_1).

### Release notes

- Tracking port at a lane reset: a lane reset alone cleared the three
  relay stages of trk_lN_valid asynchronously, so the valid fell between
  core_clk edges and samples read up to six cycles before the reset were
  lost. The strobes are now cleared at a core_clk edge from the lane's
  run flag, the lane reset through the FIFO read side's synchronizer.
  trk_lN_valid changes only at rising core_clk edges, is low from the
  third edge after the fall, and every read before the last 3 cycles
  ahead of the read side's stop leaves whole (interface, section 2.2).
  No other path takes a lane reset into core_clk logic without a
  synchronizer.
- Dwell-end count at a STOP: a STOP taken in the cycle in which a peak
  scan's result became valid sent that peak report and counted 0
  hypotheses. The count now includes the scan from its result's first
  valid cycle, so a hypothesis is reported and counted, or neither.
- Block placement with DWELL_K above 1: the next block's start was
  searched one period a cycle only once the partitions were ready, so
  with SPACING 1 block 1 started at j = 9,813 instead of about 6,552.
  The start is now kept ahead of the samples from the previous capture
  on. The partitions are ready 4,465 samples after a block's last sample
  at a 3:1 lane, so a block starts the least multiple of N above 6,520
  samples after the one before (interface, section 6). With N above that
  gap nothing changes.
- Tests: the locked bench's lane agent fails a tracking valid that
  changes between edges. The schedule bench has two new runs in the
  top's sign-off, stop_race (a STOP in each of nine cycles around the
  end of a scan, with HYP_COUNT 2 and 1) and k2_spacing (block 1's start
  from its peak lag at nine spacings from 1 to 9,000), and the tracking
  latency bench five runs with lane resets at five offsets in the cycle.
  Each fails on release 2.2's RTL.
- Differential simulation against release 2.2 (`make diff-sim`): 36 of
  36 runs equal, with trk_lN_valid not compared up to the fourth edge
  after a lane reset alone (the traces differ up to the second) and the
  two new schedule runs skipped by name.
- Scan: the integration notes asked for scan_clk high at the start of a
  shift cycle, which loses the bit of the last falling-edge lane flop of
  chains 0 and 1. They now ask for it low, as the shift constraints
  define the clock, and the scan flush runs that waveform, reads every
  chain cell at the cycle boundary and requires each chain's length in
  shift cycles to equal its flops: the top's chains hold 1,302 to 1,304,
  the partition's 393 to 396.
- Interface and integration notes: the corrections and missing rules of
  the command and report links, settings, tracking port, dwell timing,
  resets and partition ports.
- Layout: the top's clock tree script names its slew buffers without a
  generated instance's escapes, which the sign-off timer could not read
  in the SPEF (run record mend_top_1). The top has 18,204 cells
  (release 2.2: 18,218).
- Release 2.2's relay mutant proof (`make mutant-proof`) runs at
  afa68bd only: the mended relays have no such mutant, and the sign-off's
  draw no longer makes it.

### Status

Closed in this release:

- Both configurations end in SIGNOFF PASS with `--release` on the filled
  GDS of the release build, with nothing pending.
- The three faults are mended at their causes, each with a test that
  fails on release 2.2's RTL and passes on this one: the locked bench's
  lane_reset, tracking and core_reset runs and the lane reset runs of
  `make track-latency` (fault 1), stop_race (fault 2), k2_spacing
  (fault 3).
- Every other port value and its cycle equals release 2.2's on the 36
  runs of `make diff-sim`.
- Every check of release 2.2 holds on the filled GDS of the new top
  (figures below): margins with fill, the corridor bound, insertion,
  lane skew, tracking latency (21 of 21, the 5 lane reset runs
  included), scan flush at both levels, the fill check, the merged DRC
  with the filler tables, the slid density windows (at least 25%) and
  the hand-off read-back, with the model's hold nowhere optimistic.
- The partition's timing views are written in a run of their own for
  each corner, so its fast view carries the fast clock-to-output (0.808
  ns at lag_valid, 1.849 ns in the slow view).

Open, and stated as such:

- core_clk skew over all levels is 0.430 ns unfilled and 0.421 ns with
  fill, within the 0.6 ns limit and over the 0.35 ns aim (release 2.2:
  0.364 and 0.317 ns). It is the spread of the top's own registers
  (2.076 to 2.506 ns at the slow corner), whose tree with its gated
  branches varies by about 0.1 ns between layouts. The new top was not
  worked on for it (run record release_2_3).
- The clock-path transition with fill is 0.260 ns at the top and 0.257 ns
  in the partition, within the 0.30 ns limit and over the 0.25 ns aim
  (release 2.2: 0.224 ns at the top).
- The first layout of the mended RTL left 467 router violations on
  TopMetal1 over u_subband0, on the buses that climb to the north-west
  partition; the next synthesis routed clean, and the cause was not
  found (run record mend_top_1). A small change of the top's netlist can
  therefore cost a layout.
- The readiness of 4,465 samples was measured by a probe that the
  project does not keep, at a 3:1 lane without held-back reports, and
  the interface states it for that case only. k2_spacing judges block 1
  of one hypothesis, its start modulo 2,048. stop_race meets hypothesis 0
  of a K = 1 dwell only.
- A lane reset whose fall lies in the synchronizer's setup window, which
  moves the tracking valid's last edge from the second to the third, is
  not simulated (no run has delays). The differential simulation leaves
  trk_lN_valid uncompared up to the fourth edge, two more than the traces
  need, skips stop_race and k2_spacing by name, and leaves out the
  tracking bench's lane reset runs, which release 2.2's bench can't run.
- The partition's configuration run writes a scale setting while stages
  0 to 7 run, which release 2.2's fused pairs can't reproduce from
  release 2.1 (carried deviation, specification section 3.2). Against
  release 2.2 those words are equal.
- Sign-off's mutant runs flatten the top, so the partition checker is
  never bound there, and the read-out count and command-ready mutants
  still count as survivors (96.7% / 95.0%, over the bars). Release 2.2's
  relay mutant proof runs at afa68bd only.
- The gate checker's register lists are written by hand and cover only
  the gates of release 2.2.
- Metal2's least slid window is 25.18% at (1,200, 0) um, under the 27%
  aim in 25 windows and only 0.18 points over the 25% bound, less than
  windows varied between steps in release 2.1, so the chip must check the
  block's Metal2 windows at its own phase. The deck's global rules on
  Metal2, TopMetal1 and TopMetal2 belong to the chip's average.
- The core_clk pin now loads 23.6 fF at the typical corner (release 2.2:
  6.2 fF), since the new layout put the core clock mux about 170 um from
  the pin, and the least lead of an SRAM clock pin over its capturing
  flops is 0.045 ns at the fast corner, under the tree's 0.10 ns aim
  (integration notes, sections 2.1 and 8.4). Both meet every limit.
- The corridor's TopMetal1 cover in the integration notes is release
  2.2's, since no step of the build measures it.
- Carried: the bound of floating fill where fill screens a wire from the
  substrate, sign-off's power of the partition from u_subband0's run
  alone, the top's equivalence proof with the control rule off, hold
  cells in each partition's ECO stage, the top at 1.30 times its cell
  estimate (18,204 against 14,000), LVS with the SRAMs as black boxes.

### Targets and results

The targets are given against release 2.3's release build in the
following table. Figures with fill come from `make fill-timing` on that
build, the power from the release runs and `make power-measure`, the
rest from the release runs and the project's checks.

| Target | Required | Release 2.3 | Source in the release build | Status |
|---|---|---|---|---|
| Tracking valid at a lane reset | changes only at core_clk edges, low from the fifth edge at the latest | low from the third edge, every earlier read whole | locked bench; make track-latency-final (21 of 21) | met |
| Dwell-end count at a STOP | a hypothesis reported and counted, or neither | 18 of 18 STOPs around a scan's end | schedule bench, stop_race | met |
| Block placement, K > 1 | the least period the rule gives | block 1 at 6,553 for N = 1 (release 2.2: 9,813), nine spacings | schedule bench, k2_spacing | met |
| Port values and cycles | equal to release 2.2's outside the mends | 36 of 36 runs equal, lane reset windows excluded, 2 runs skipped | make diff-sim | met |
| Power, locked workload, typical corner | <= 17.0 mW a partition (16.5 aimed), <= 85.0 mW the block (82 aimed) | 15.514 mW a partition, 74.780 mW the block, 12.722 mW the top's own | release runs, goals; make power-measure | met, under the aims |
| Hypothesis interval (hyp_cycles) | <= 11,000 cycles | 10,296 at every d | release runs, bench and goal | met |
| core_clk setup, slow corner | 8.5747 ns, 5% OCV, 250 ps | +1.319 ns partition, +0.475 ns top; with fill +1.220 and +0.375 ns | release runs; make fill-timing | met |
| Hold, every corner | >= 0, 50 ps | +0.154 ns partition, +0.077 ns top; with fill +0.148 and +0.075 ns | release runs; make fill-timing | met |
| Flat timing over both levels | >= 0 | with fill: setup +0.374 ns, hold +0.076 ns | make fill-timing | met |
| Corridor coupling bound | >= 0, hold >= 0.05 ns | with fill: setup +0.139 ns, hold +0.075 ns | make fill-timing | met |
| core_clk skew over all levels | <= 0.6 ns (0.35 ns aimed) | with fill 0.421 ns (slow), 0.223 ns (fast); unfilled 0.430 ns | make fill-timing | limit met, over the aim |
| core_clk insertion over all levels | <= 5.1 ns | with fill 2.534 ns (slow) | make fill-timing | met |
| Clock-path transition | <= 0.30 ns (0.25 ns aimed) | with fill 0.260 ns top, 0.257 ns partition (slow) | make fill-timing | limit met, over the aim |
| Lane data to clock at the capture flops | within 0.8 ns | with fill at most 0.477 ns (slow), 0.190 ns (fast) | make fill-timing | met |
| Forwarded-clock insertion | at most 1.5 ns | with fill 0.825 ns at most (slow) | make fill-timing | met |
| Scan chains | every flop on a chain, length equal to its flops | top 1,302 to 1,304, partition 393 to 396, spares outside | make scan-flush-top, scan-flush-subband | met |
| Outline | every shape inside, about 2 : 1 | 3,009.12 x 1,591.38 um, 1.89 : 1; partition 1,497.00 x 612.36 um | make fill-check | met |
| Die-area goals | 935,000 and 4,880,000 um2 | 916,703 and 4,788,653 um2 | release runs, goals | met |
| Density windows, Metal1 to Metal5 | >= 25% in every window (27% aimed), <= 75% | least Metal1 34.43%, Metal2 25.18%, Metal3 28.69%, Metal4 33.70%, Metal5 35.03%; greatest 45.12% | make fill-density | met, Metal2 under the aim |
| Density windows, Activ | 25% to 65% | 32.95% to 36.47% | make fill-density | met |
| Hand-off views read back | within 15 ps of the timing with fill, 20 ps of the model, model not optimistic for hold | 2.4 ps and 4.9 ps at the most, hold nowhere optimistic | make handoff-check | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.051% and 0.174% | release runs | met |
| Mutants (own bench alone) | 85% all, 70% control | 86.7% / 75.0% partition, 96.7% / 95.0% top | release runs | met |
| Coverage | 90% lines and branches | 98.1% / 98.9% partition, 98.7% / 98.4% top | release runs | met |
| Cells | about 15,000 and 14,000 | 15,247 and 18,204 (sign-off count) | release runs | see specification, section 7.5 |

### Sign-off runs

The release runs are given in the following table. Their console output
and excerpts of the release build's own-check reports are in
`runs/reports/rel23/`.

| Configuration | Run | Verdict |
|---|---|---|
| acq_subband_lp | `signoff run --release`, release build of 3dee898 | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| acq_top_lp | `signoff run --release`, release build of 3dee898 | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |

The top's layouts before the release are recorded in run record
mend_top_1: the first, of the RTL without the guard of the cycle after
START, did not route; the second could not be timed, since two slew
buffers' names reached the SPEF as escaped underscores; the third is the
release's top, whose figures were recorded.

## Release 2.2

This section describes release 2.2 as it was released; release 2.3
mends three faults of its top's RTL and lays the top out again.
Release 2.2 is commit afa68bd, the full-rate grade with its power
recovered: fused transform stages in the partitions and clock gates on
idle register groups at both levels, with every value at every port of
the bench and its cycle unchanged from release 2.1. It is signed off in
the configurations acq_subband_lp and acq_top_lp, whose locked limits are
those of release 2.1 with a goal on power_mw (17.0 mW a partition, 85.0
mW for the block). Its release build is one `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of that commit with an empty
build folder: 32 steps passed and 0 failed in
3,822 s, and both release runs end in SIGNOFF PASS
(acq_subband_lp with 30 checks passed, acq_top_lp with
31) on the filled GDS. Every figure of this section comes from
that build, unless it names another run. Later commits fix the
differential simulation's reading of a bench verdict that the partition
checker's lines follow (212df7f, which CI needed) and add documents,
records, excerpts and pictures; none changes what the release build
makes (run record release_2_2).

### Release notes

- Power on the locked workload at the typical corner: 15.514 mW a
  partition (release 2.1: 20.60 mW) and 74.606 mW for the block
  (100.41 mW), of which 12.548 mW is the top's own (18.0 mW). Run
  records power_baseline (before) and power_recovery (after) give the
  tables by unit, class and workload phase.
- Transform banks: stages 0 to 7 run in fused pairs (0 and 1, 2 and 3, 4
  and 5, 6 and 7). Each group of four words is read once, gets two
  butterflies of each stage and is written once, so a phase makes 2,048
  reads and 2,048 writes in stages 0 to 7 instead of 4,096 each, at one
  butterfly a cycle and with the schedule unchanged (specification,
  section 3.2). The banks' power fell from 8.89 to 5.103 mW a
  partition. The engine needed 32 result flops and 64 operand
  multiplexers, not the plan's 128 flops.
- Clock gates: 20 new gates in the top's RTL (the peak finder's tracker
  and scan side, each relay's samples, settings, commands and results,
  the sequencer's capture index and end report) and one in the partition
  (the product's datapath). Each enable is registered a cycle ahead of
  the first edge that it serves, and scan_en opens every gate. The
  memories' port registers and clock pins stay on the free clock (review
  row PW-1). The layout moves each clock gate to the centroid of its
  sinks before the tree is built.
- A scale setting written while stages 0 to 7 of a transform run leaves
  that transform's results undefined (specification, section 3.2). The
  fused order must run some butterflies of a stage before release 2.1
  issued them, so no order can reproduce release 2.1 there. The top
  writes settings only outside a dwell, so no run of the bench shows it.
  The partition's own configuration run does, and the differential
  simulation excludes those lag words and counts them (below).
- The partition grew by one row, to 1,497.00 x 612.36 um (release 2.1:
  608.58 um), since its cells passed 52% of the former core, and the die
  to 3,009.12 x 1,591.38 um (1,580.04 um). Width, straps, corridor and
  ports are unchanged (integration notes, section 1).
- Function: `make diff-sim` runs release 2.1's RTL, taken from the
  history at bd24610, and the new RTL on the bench's 12 runs, the
  schedule bench, the partition's six runs and the 16 tracking-latency
  runs, and compares every port of the top and of each partition at each
  change. All 36 runs are equal, with the lag words of 10 transforms of
  the partition's configuration run excluded (4,710 changes). `make
  diff-sim-broken` fails it on a copy with one port of each level a cycle
  late.
- The timing with fill now times each level alone in OpenSTA, sign-off's
  timer. The router's timer takes an output's reference register as a
  capture clock and read the output ports 0.09 to 0.19 ns low; OpenSTA
  follows the constraints' definition (run record timer_compare,
  integration notes, section 11.2).
- The two surviving top mutants now have a test and a proof: `make
  partition-checker-mutants` fails on the read-out count mutant through
  the bound checker of the partition interface, and `make ready-proof`
  proves that the command-ready mutant can't show at the top's pins.
  Sign-off's mutant runs flatten the top and can't bind the checker, so
  both still count as survivors there.
- Report excerpts give paths relative to the project or the build folder.

### Status

Closed in this release:

- Both configurations end in SIGNOFF PASS with `--release` on the filled
  GDS of the release build, with nothing pending, and both power goals
  are met below their aims: 15.514 mW a partition and 74.606 mW for
  the block.
- The power table by unit, class and workload phase stands at both
  levels before (run record power_baseline, release 2.1's release build)
  and after (run record power_recovery, this build).
- Every value at every port and its cycle equals release 2.1's on the
  bench's 12 runs, the schedule bench, the partition's six runs and the
  16 tracking-latency runs (`make diff-sim`), except the lag words
  excluded below; the comparison fails on a copy with one port of each
  level a cycle late (`make diff-sim-broken`).
- The clock gates' enables cover every requester: no register behind a
  closed gate loads in any of the 19 runs of `make gate-check`, scan_en
  opens every gate, and a copy whose peak finder enable comes a cycle
  late fails it (`make gate-check-late`). Review rows PW-1 to PW-5 name
  their checks.
- Every check of release 2.1 holds on the filled GDS: margins with fill
  at both levels and flat, the corridor bound with +0.075 ns of
  hold, insertion, lane skew, tracking latency (16 of 16), scan flush at
  both levels, the fill check, the merged DRC with the filler tables, the
  slid density windows (at least 25%) and the hand-off read-back, with
  the model's hold nowhere optimistic.
- The two timers' difference at the top's ports is settled (run record
  timer_compare): the router's timer takes an output delay's reference
  register as a capture clock; the margins with fill and the read-back
  now use OpenSTA, which follows the constraints' definition.
- The two surviving top mutants have a test and a proof: `make
  partition-checker-mutants` catches the read-out count mutant at the
  top, and `make ready-proof` proves the command-ready mutant can't show
  at the top's pins (both seen failing on bad inputs).

Open, and stated as such:

- core_clk skew over all levels is 0.317 ns with fill, under the 0.35
  ns aimed, but 0.364 ns on sign-off's unfilled parasitics (release
  2.1: 0.271 and 0.310 ns). The top's tree, with 20 more gated branches,
  varies by about 0.1 ns between layouts of the same settings: its own
  registers spread over 0.291 to 0.400 ns in the working layouts (run
  record lp_closure_1). A tree that balances the gated branches was not
  built.
- The partition's clock-path transition with fill is 0.257 ns at
  its tree's third level against the 0.25 ns aimed, within the 0.30 ns
  limit (release 2.1: 0.214 ns).
- The partition's configuration run writes a scale setting while stages
  0 to 7 run, which the fused pairs can't reproduce (proven in the
  specification's terms, section 3.2). The differential simulation
  excludes the lag words of those 10 transforms (4,710 changes) and
  compares every other port; those words are checked by nothing, as the
  bench sends those hypotheses without an expected result. The
  requirement of equality on every partition run is therefore met only
  with this exclusion.
- Sign-off's mutant runs flatten the top, so the bound partition checker
  is never built into them, and the read-out count and command-ready
  mutants still count as survivors there (93.3% / 95.0%, over the bars).
  The proof of the command-ready mutant holds under stated abstractions
  (a latch model of the clock gate cell, function mode, cut units whose
  guarantees are proved on their own RTL); its failing case with a late
  relay ends unproved, not refuted by a trace.
- The gate checker's register lists are written by hand and cover only
  the new gates; the gates that synthesis infers and the older RTL gates
  are covered by the scan check and the bench alone, and the late-enable
  case exercises one gate.
- Metal2's least slid window is 25.49% at (1,200, 0) um, under the 27%
  aim in 23 windows (carried from release 2.1), and the deck's global rules on Metal2, TopMetal1 and
  TopMetal2 belong to the chip's average.
- The bound of floating fill is not strict where fill screens a wire from
  the substrate (0.03 fF short in the hand-worked case), carried.
- Sign-off's power of the partition is u_subband0's run; the four copies
  differ by up to 1.2% (run record power_baseline). Only the first wait
  between K = 2 blocks is measured as a phase.
- Carried: the top's equivalence proof with the control rule off, hold
  cells in each partition's ECO stage, the top at 1.30 times its cell
  estimate (18,218 against 14,000), LVS with the SRAMs as black boxes.

### Targets and results

The targets are given against release 2.2's release build in the
following table. Figures with fill come from `make fill-timing` on that
build, the power from the release runs and `make power-measure`, the
rest from the release runs and the project's checks.

| Target | Required | Release 2.2 | Source in the release build | Status |
|---|---|---|---|---|
| Power, locked workload, typical corner | <= 17.0 mW a partition (16.5 aimed), <= 85.0 mW the block (82 aimed) | 15.514 mW a partition, 74.606 mW the block, 12.548 mW the top's own (release 2.1: 20.60, 100.41 and 18.0 mW) | release runs, goals; make power-measure | met, under the aims |
| Port values and cycles | equal to release 2.1's on every run | 36 of 36 runs equal; lag words of 10 transforms of the partition's configuration run excluded | make diff-sim | met, with the exclusion |
| Hypothesis interval (hyp_cycles) | <= 11,000 cycles | 10,296 at every d | release runs, bench and goal | met |
| core_clk setup, slow corner | 8.5747 ns, 5% OCV, 250 ps | +1.319 ns partition, +0.343 ns top; with fill +1.220 and +0.236 ns | release runs; make fill-timing | met |
| Hold, every corner | >= 0, 50 ps | +0.154 ns partition, +0.069 ns top; with fill +0.148 and +0.067 ns | release runs; make fill-timing | met |
| Flat timing over both levels | >= 0 | with fill: setup +0.235 ns, hold +0.067 ns | make fill-timing | met |
| Corridor coupling bound | >= 0, hold >= 0.05 ns | with fill: setup +0.139 ns, hold +0.075 ns | make fill-timing | met |
| core_clk skew over all levels | <= 0.6 ns (0.35 ns aimed) | with fill 0.317 ns (slow), 0.200 ns (fast); unfilled 0.364 ns | make fill-timing | met with fill; unfilled over the aim |
| core_clk insertion over all levels | <= 5.1 ns | with fill 2.524 ns (slow) | make fill-timing | met |
| Clock-path transition | <= 0.30 ns (0.25 ns aimed) | with fill 0.224 ns top, 0.257 ns partition (slow) | make fill-timing | limit met, partition over the aim |
| Lane data to clock at the capture flops | within 0.8 ns | with fill at most 0.433 ns (slow), 0.177 ns (fast) | make fill-timing | met |
| Forwarded-clock insertion | at most 1.5 ns | with fill 0.861 ns at most (slow) | make fill-timing | met |
| Outline | every shape inside, about 2 : 1 | 3,009.12 x 1,591.38 um, 1.89 : 1 (release 2.1: 1,580.04 um tall); partition 1,497.00 x 612.36 um (608.58 um) | make fill-check | met |
| Die-area goals | 935,000 and 4,880,000 um2 | 916,703 and 4,788,653 um2 | release runs, goals | met |
| Density windows, Metal1 to Metal5 | >= 25% in every window (27% aimed), <= 75% | least Metal1 34.46%, Metal2 25.49%, Metal3 29.40%, Metal4 33.88%, Metal5 35.85%; greatest 45.12% | make fill-density | met, Metal2 under the aim |
| Density windows, Activ | 25% to 65% | 32.97% to 36.47% | make fill-density | met |
| Hand-off views read back | within 15 ps of the timing with fill, 20 ps of the model, model not optimistic for hold | 8.9 ps and 4.2 ps at the most, hold nowhere optimistic | make handoff-check | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.051% and 0.165% | release runs | met |
| Mutants (own bench alone) | 85% all, 70% control | 86.7% / 75.0% partition, 93.3% / 95.0% top | release runs | met |
| Coverage | 90% lines and branches | 98.1% / 98.9% partition, 98.8% / 98.5% top | release runs | met |
| Cells | about 15,000 and 14,000 | 15,247 and 18,218 (sign-off count) | release runs | see specification, section 7.5 |

### Sign-off runs

The release runs are given in the following table. Their console output
and excerpts of the release build's own-check reports are in
`runs/reports/rel22/`.

| Configuration | Run | Verdict |
|---|---|---|
| acq_subband_lp | `signoff run --release`, release build of afa68bd | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| acq_top_lp | `signoff run --release`, release build of afa68bd | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |

The layouts before the release are recorded in run record lp_closure_1:
the first missed the clock-path transition limit at the partition's SRAM
clock buffer (0.305 ns) and the corridor bound with fill (-0.039 ns);
the second sized up clock buffers toward registers and spread the
partition's registers over 0.360 ns; the third is the release's
partition. The release build's top differs from the third working
layout, since its synthesis read the routed partition's timing view
(18,218 cells against 18,168); its figures are the ones given here.

## Release 2.1

This section describes release 2.1 as it was released; release 2.2
settles its open items on the two timers and the two mutant survivors.
Release 2.1 is commit bd24610. Its release build is one `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of that commit with an empty
build folder: 30 steps passed and 0 failed in 2,779 s, and both release runs end in SIGNOFF PASS
(acq_subband_fr with 30 checks passed, acq_top_fr with 31)
on the filled GDS. Every figure of this section comes from that build,
unless it names another run. The RTL (c34ace6), the bench, both
configurations, the locked limits, the outlines, the die-area goals and
every target are those of release 2.0.

### Release notes

- Outline: the top's rows end five sites (2.40 um) inside its west and
  east edges, so no shape of either level leaves its outline and the
  row-end cells' NWell stands 2.13 um inside it (release 2.0: 0.24 um
  past it). Die, straps, ports and corridor are unchanged. The top was
  laid out again for it (run record fill_closure_1).
- Fill: each level gets a fill stage after its ECO stage, which draws
  its own fill on the kit's filler datatype into the merged GDS, to the
  kit's fill rules, 0.42 um (TopMetal1 3.0 um) from the outline, off the
  corridor's TopMetal1, the partitions and the SRAMs' obstructed layers,
  and 2.0 um (1.0 um above and below) from the clock nets and from the
  nets of the one path that missed the corridor bound with fill
  (integration notes, section 10.3).
  Sign-off's DRC and LVS run on the filled GDS, and the kit's DRC on the
  merged layout runs its filler tables.
- Density: every window rule of Activ and Metal1 to Metal5 is measured
  with the 800 um window slid over the merged block in 50 um steps
  (section 10.4 of the notes). Every window is within its bounds.
- Timing with fill: sign-off's extraction gives the same parasitics with
  the fill in the database, so each level is timed from copies, with late
  paths on a bound of the floating fill (twice what grounded fill adds)
  and early paths unfilled, for each level, flat, the corridor bound,
  clock skew, clock-path transition and lane skew (section 10.6).
- Hand-off: the views are written from the timing with fill and carry
  both sets of parasitics. A generator of the project's own
  (`scripts/handoff_hold.py`) moves the model's input hold tables and its
  output arcs to the netlist's, so the model is not optimistic for hold at
  the inputs or at the outputs.
- The metal-only ECO scripts keep the base's fill, remove only what clashes
  with new wiring, refill Metal1 to Metal4 and compare masks with each
  filler datatype counted with its metal (section 10.7).

### Status

Closed in this release:

- Both configurations end in SIGNOFF PASS with `--release` on the filled
  GDS of the release build, with nothing pending.
- No shape of either level leaves its outline (`make fill-check`), and
  the hand-off read-back fails on any shape past it, as it does on
  release 2.0's GDS.
- The fill keeps its spaces to the outline, the corridor, the partitions
  and the SRAMs and between its own shapes (`make fill-check`), and the
  kit's DRC on the merged layout with the filler tables finds no
  violation (`make merged-drc`).
- Every slid density window inside the block is at least 25% on Metal1 to
  Metal5 and under every upper bound.
- Every margin with fill is positive: the least are setup +0.169 ns (top
  and flat, func, slow) and hold +0.090 ns (top and flat, shift, fast),
  and the corridor bound keeps +0.054 ns of setup and +0.093 ns of hold.
- Clock-path transition with fill is at most 0.234 ns and core_clk skew
  0.271 ns.
- The hand-off views come from the timing with fill and read back within
  11.1 ps of it, the model within 4.0 ps of the netlist, nowhere
  optimistic for hold at an input or an output (each case of `make
  handoff-check-broken` fails the read-back, the new model_hold among
  them).
- Each new check was seen to fail once on a bad input: `tests/fill` (a
  fill shape in a corridor, one within 0.42 um of the outline, a shape
  past the outline, fill shapes too close, a window under its bound), the
  read-back's outline rule on release 2.0's GDS and its hold rule on
  release 2.0's model.

Open, and stated as such:

- Metal2's least slid window is 25.45% at (1,200, 0) um, under the aim
  of 27% (in 23 windows over the band's middle), where the top's logic,
  its clock trees and their keep-outs crowd Metal2 between the two pairs
  of SRAMs. Three fills were tried for it (run record fill_closure_1).
- The deck's global rule on Metal2 misses its 35% on the block (31.61%),
  where the block's fill reaches no further, and TopMetal2 holds nothing
  of the block. Both belong to the chip's average (integration notes,
  section 10.4). The other global rules pass on the block.
- The bound of floating fill doubles what grounded fill adds to each
  capacitor, which falls short where the fill screens a wire from the
  substrate: 0.03 fF short in the hand-worked case of `tests/fill`. An
  extraction that gives the capacitance to fill apart was not found
  (integration notes, section 10.5).
- With the two sets of parasitics the layout tool's timer reads the
  top's port slacks up to 0.09 ns lower than OpenSTA, sign-off's timer,
  on the same inputs. The margins with fill are the layout tool's, the
  lower; the read-back holds the views to OpenSTA's (integration notes,
  section 11.2). Which of the two is right was not settled.
- The corridor bound's setup with fill is +0.054 ns, the thinnest
  margin of the block.
- Carried from release 2.0: two top mutant survivors with neither test
  nor proof, the top's equivalence proof with the control rule off, 583
  hold cells in each partition and the top at 1.26 times its cell
  estimate, LVS with the SRAMs as black boxes.

### Targets and results

The targets are given against release 2.1's release build in the
following table. Figures with fill come from `make fill-timing` on that
build, the rest from the release runs and the project's checks.

| Target | Required | Release 2.1 | Source in the release build | Status |
|---|---|---|---|---|
| Hypothesis interval (hyp_cycles) | <= 11,000 cycles | 10,296 at every d | release runs, bench and goal | met |
| core_clk setup, slow corner | 8.5747 ns, 5% OCV, 250 ps | +1.058 ns partition, +0.345 ns top; with fill +0.773 and +0.169 ns | release runs; make fill-timing | met |
| Hold, every corner | >= 0, 50 ps | +0.142 ns partition, +0.094 ns top; with fill +0.137 and +0.090 ns | release runs; make fill-timing | met |
| Flat timing over both levels | >= 0 | with fill: setup +0.169 ns, hold +0.090 ns | make fill-timing | met |
| Corridor coupling bound | >= 0, hold >= 0.05 ns | with fill: setup +0.054 ns, hold +0.093 ns | make fill-timing | met |
| core_clk skew over all levels | <= 0.6 ns (0.35 ns aimed) | with fill 0.271 ns (slow), 0.194 ns (fast) | make fill-timing | met |
| core_clk insertion over all levels | <= 5.1 ns | with fill 2.211 ns (slow) | make fill-timing | met |
| Clock-path transition | <= 0.30 ns (0.25 ns aimed) | with fill 0.234 ns top, 0.214 ns partition (slow) | make fill-timing | met |
| Lane data to clock at the capture flops | within 0.8 ns | with fill at most 0.533 ns (slow), 0.213 ns (fast) | make fill-timing | met |
| Forwarded-clock insertion | at most 1.5 ns | with fill 0.929 ns at most (slow) | make fill-timing | met |
| Outline | every shape inside, about 2 : 1 | 3,009.12 x 1,580.04 um, 1.90 : 1; NWell 2.13 um inside | make fill-check | met |
| Die-area goals | 935,000 and 4,880,000 um2 | 911,044 and 4,754,530 um2 | release runs, goals | met |
| Density windows, Metal1 to Metal5 | >= 25% in every window (27% aimed), <= 75% | least Metal1 34.77%, Metal2 25.45%, Metal3 29.35%, Metal4 33.79%, Metal5 35.10%; greatest 45.60% | make fill-density | met, Metal2 under the aim |
| Density windows, Activ | 25% to 65% | 32.97% to 36.66% | make fill-density | met |
| Hand-off views read back | within 15 ps of the timing with fill, 20 ps of the model, model not optimistic for hold | 11.1 ps and 4.0 ps at the most, hold nowhere optimistic | make handoff-check | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.068% and 0.153% | release runs | met |
| Power, workload at the typical corner | reported | 20.60 mW a partition, 100.41 mW the block | release runs | reported |
| Mutants (own bench alone) | 85% all, 70% control | 86.7% / 75.0% partition, 93.3% / 95.0% top | release runs | met |
| Coverage | 90% lines and branches | 98.3% / 99.1% partition, 99.1% / 98.7% top | release runs | met |
| Cells | about 15,000 and 14,000 | 15,244 and 17,649 (sign-off count) | release runs | see specification, section 7.5 |

### Sign-off runs

The release runs are given in the following table. Their console output
and excerpts of the release build's own-check reports are in
`runs/reports/rel21/`.

| Configuration | Run | Verdict |
|---|---|---|
| acq_subband_fr | `signoff run --release`, release build of bd24610 | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| acq_top_fr | `signoff run --release`, release build of bd24610 | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |

The runs before the release are recorded in run record fill_closure_1:
sign-off of the partition with the first fill failed DRC on 78 pairs of
fill shapes under the fill space, which the fill stage then removed.

## Release 2.0

This section describes release 2.0 as it was released; release 2.1
replaces its open items on the outline, fill, density, timing with fill
and the model's hold. Release 2.0 is commit 99267ae. Its release build is one `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of that commit with an empty
build folder: 23 steps passed and 0 failed in 1,901 s, and both release
runs end in SIGNOFF PASS (acq_subband_fr with 30 checks passed, acq_top_fr
with 31). Every figure of this section comes from that build, unless it
names another run. Later commits add documents, report excerpts and the
fill measurement's scripts (`flow/fill.mk`, 7bdf113), which changes
nothing that the build makes.

### Release notes

- The partitions run one butterfly a cycle: each transform is split over
  both two-port banks by address parity in two regions, stages 0 to 7
  run back to back, stage 8 is fused with the read-out, and the product
  of the next phase runs beside it in chains through the 512x64 at one
  bin a cycle (specification, section 3). A hypothesis takes 10,296
  cycles at every d (1.3.1: 18,724).
- The top reads the stage-8 lag order with the accumulator map m[8:7]
  (review row FG-1). The results are those of release 1.3.1 bit for bit,
  and release 1.3.1's slip clear is in the RTL. The RTL is frozen at
  c34ace6.
- The bench of the grade is locked with its held-peak-report step, which
  judges each held command by how late its own hypothesis starts. At full
  rate a held command no longer delays the hypothesis ahead of it, so the
  step's former interval jump could not occur (run record fr_bench_1).
- Clock closure (run record fr_closure_1): the partition buffers its clock
  port beside the pin ahead of its tree, the top lines each partition's
  latest register up with its own latest, and the top's clock estimates,
  SRAM clock lead and scan input ports were reworked. core_clk skew over
  all levels is 0.321 ns (first pass 0.425 ns), and no clock pin exceeds
  0.214 ns of transition (0.295 ns).
- The partition's ECO stage holds 0.15 ns of hold, which lifts the
  corridor coupling bound's hold to +0.093 ns (+0.040 ns).
- The top's hand-off abstract blocks Metal1 to TopMetal1 whole over the
  block, so that a change in metal only leaves it as it is. The
  partition's abstract keeps the top's corridor open.
- New proofs: `make eq-top` proves the top's RTL equal to its synthesized
  netlist, which with sign-off's proof of the final netlist against that
  netlist covers the 41 multiplier points that sign-off's RTL check leaves
  to random cycles. `make mutant-proof` proves one top mutant harmless.
- Fill and density were measured once on copies of the release layouts
  (integration notes, section 10.3). The release layouts carry no fill.

### Status

Closed in this release:

- Both configurations end in SIGNOFF PASS with `--release` on the
  release build, with nothing pending (`signoff/pending` holds no row).
- Timing is met at every corner in both modes, at both levels, in
  sign-off and in flat timing over both levels.
- Every clock pin is at 0.25 ns of transition or less at the slow
  corner in both modes: 0.214 ns at the top, 0.212 ns in the partitions.
- core_clk skew over all 10,048 registers is 0.321 ns at the slow corner
  (0.206 ns fast), within the 0.35 ns aimed for. The top's own registers
  span 0.286 ns of it.
- The corridor coupling bound keeps +0.300 ns of setup and +0.093 ns of
  hold. Its worst hold endpoint is a scan hop (lag_data[4], SCD), where
  the first pass's was a bank's write data.
- The earliest SRAM clock pin leads the flops that capture its read data
  by 0.091 ns at the fast corner (0.022 ns in release 1.3).
- The hand-off views are written from the final layouts and read back
  (`make views-top handoff-check`), and each of eight broken views fails
  the read-back (`make handoff-check-broken`).
- The top's 41 and the partition's 228 compare points that sign-off's RTL
  check leaves to random cycles are proved by `make eq-top` and `make
  eq-subband` against the synthesized netlists, which sign-off's equiv
  check proves equal to the final ones. All of them are products of
  multipliers, which synthesis builds in radix 4 and which share almost
  no internal points with the RTL's array, so the RTL check's conflict
  budget runs out on their middle bits (Moissanite-ACQ tools, section 4,
  for the top).
- The east relay's L1 strobe without reset is proved equal to the design
  from reset at track_path (`make mutant-proof`).
- Each new branch of the own checks was seen to fail on a bad input
  (Timing checks of the hierarchy, section 4), and an SRAM output that does drive a
  load is no longer left out.
- Fill and density are measured on copies of the release layouts. With
  the platform's fill taken as grounded metal, every level, flat timing
  and the corridor bound keep a positive margin (the least, the
  corridor's setup bound, +0.197 ns). The density figures are an open
  item below.

Open, and stated as such:

- The hand-off timing model reads within 17.0 ps of the netlist against
  the project's 20 ps tolerance (cmd_data[13], hold, func at the slow
  corner). The model's hold table carries 0.124 ns of the 0.141 ns that
  the 5% derates take from that path in the netlist. The router's model
  writer has no setting for it (run record fr_closure_1, section 7).
- Two top mutants survive with neither a test nor a proof: one
  partition copy's read-out count taken at the end of a forward
  transform, and one copy's command ready register stuck at 1. No pin
  behaviour that the interface allows shows them (Top-level schedule
  tests, section 5). The partition's own bench catches both at its pins.
- The top's equivalence proof runs with the control rule off, since the
  checker refuses the top's three clocks under it. Glitches and crossings
  are left to sign-off's crossing check.
- The partition's ECO stage now adds 583 hold cells. The top holds 1.26
  times the requirements' estimate of 14,000 cells (17,649), and all
  levels 77,417 cells (specification, section 7.5).
- The deck's density rules fail on both levels before and after the
  platform's fill, and the platform's fill under the corridor (Metal1 to
  Metal5) is floating metal that the corridor bound does not cover. It
  must be tied to VSS, or the bound extended, before the chip fills
  there (integration notes, section 10.3).
- The hold margin of flat timing in func at the fast corner is +0.078 ns.
- LVS takes the SRAMs as black boxes.
- In the hand-off GDS the row-end cells' NWell and pSD reach up to
  0.24 um past the west and east edges of the abstract's outline; the
  integration notes (section 12) ask the chip to leave room for them.

### Targets and results

The targets of the requirements are given against release 2.0's release
build in the following table.

| Target | Required | Release 2.0 | Source in the release build | Status |
|---|---|---|---|---|
| Hypothesis interval (hyp_cycles) | <= 11,000 cycles | 10,296 at every d | release runs, bench and goal | met |
| core_clk setup, slow corner | 8.5747 ns, 5% OCV, 250 ps | +1.058 ns partition, +0.558 ns top | release runs | met |
| Hold, every corner | >= 0, 50 ps | +0.142 ns partition, +0.077 ns top | release runs | met |
| Mode shift (25 MHz), setup and hold | >= 0 | +7.239 / +0.097 ns top | release run of acq_top_fr | met |
| Flat timing over both levels, both modes and corners | >= 0 | setup +0.554 ns, hold +0.078 ns | make flat-timing | met |
| core_clk skew over all levels | <= 0.6 ns (0.35 ns aimed) | 0.321 ns (slow), 0.206 ns (fast) | make clock-skew | met |
| core_clk insertion over all levels | <= 5.1 ns | 2.247 ns (slow) | make clock-skew | met |
| Clock-path transition | <= 0.30 ns (0.25 ns aimed) | 0.214 ns top, 0.212 ns partition (slow) | make clock-slew | met |
| Lane data to clock at the capture flops | within 0.8 ns | at most 0.453 ns (slow), 0.181 ns (fast) | make lane-skew | met |
| Forwarded-clock insertion | at most 1.5 ns | 0.756 ns at most (slow) | make lane-skew | met |
| Tracking latency from FIFO read | exactly 4 cycles | 4, with correct stamps, at 16 lane-clock phase pairs, final netlists | make track-latency-final | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.068% and 0.188% | release runs | met |
| Start utilization | 52% partition, 50% top | 51.4% and 49.7% at the floorplan | floorplan logs | met |
| Spare cells | a cluster within about 100 um of every row location | 30 clusters (98.1 um) and 55 (96.4 um) | make check-floorplan-subband, -top | met |
| Channels between instances | <= 40 um | 15.00 um and 15.12 um | make check-floorplan-top | met |
| Outline | about 2 : 1 | 3,009.12 x 1,580.04 um, 1.90 : 1 | make check-floorplan-top | met |
| Die-area goals | 935,000 and 4,880,000 um2 | 911,044 and 4,754,530 um2 | release runs, goals | met |
| Corridor use | <= 75% | 69% over P0, 68% over P1 | make check-floorplan-top | met |
| Coupling under the corridor | covered in the partition's timing | setup bound +0.300 ns, hold bound +0.093 ns | make corridor-coupling | met |
| Cells | about 15,000 and 14,000 | 15,244 and 17,649 (sign-off count), 77,417 over all levels | release runs | see specification, section 7.5 |
| Routing layers | Metal5 partition, TopMetal1 top | as required | release runs | met |
| Scan shift through every chain | all chains | 4 chains of 381 to 384 flops, 8 of 1,275 to 1,278 | make scan-flush-subband, -top | met |
| No unknown control output after reset | four-state | none, final netlists | make xcheck-final | met |
| Mutants (own bench alone) | 85% all, 70% control | 86.7% / 75.0% partition, 93.3% / 95.0% top | release runs | met |
| Coverage | 90% lines and branches | 98.3% / 99.1% partition, 99.1% / 98.7% top | release runs | met |
| Hand-off views read back | within 15 ps of sign-off, 20 ps of the model | 5.2 ps and 17.0 ps | make handoff-check | met, thin |
| Power, workload at the typical corner | reported | 20.60 mW a partition, 100.15 mW the block | release runs | reported |
| Fill and density | measured and stated | the deck's lower density bounds fail before and after the platform's fill; with the fill grounded, flat timing +0.542 / +0.085 ns and the corridor bound +0.197 / +0.092 ns | make fill-measure on the release build | stated, density open |

### Sign-off runs

The release runs are given in the following table. Their console output
and the release build's own-check reports are in `runs/reports/rel20/`.

| Configuration | Run | Verdict |
|---|---|---|
| acq_subband_fr | `signoff run --release`, release build of 99267ae | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| acq_top_fr | `signoff run --release`, release build of 99267ae | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |

The runs before the release are given in the following table, all in
the working build folder. Their verdicts are in `runs/reports/fr/`.

| Configuration | Run | Verdict |
|---|---|---|
| acq_subband_fr | whole, first pass (fr_subband_1) | SIGNOFF FAIL: 29 passed; failed: record (no row yet) |
| acq_top_fr | whole, first pass (fr_top_1) | SIGNOFF FAIL: 25 passed; failed: power, ir, drc, lvs, levels (partition report being written), record |
| acq_top_fr | whole, on fr_subband_2, stopped after crossings | crossings FAIL: a synchronizer's first stage fed a lockup latch |
| acq_subband_fr | whole (fr_subband_2) | SIGNOFF PASS: 30 passed |
| acq_top_fr | whole (fr_top_2) | SIGNOFF PASS: 31 passed |
| acq_subband_fr | whole, on the closed partition (cl_sub1) | SIGNOFF PASS: 30 passed |
| both | limited to slack, clocks and electrical, and recording runs, on cl_sub1 and cl_top3 to cl_top6 | passed (fr_closure_1) |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the testbench with coverage and the mutants through the sign-off
command (the top's configuration, with its extra bench), the partition's
bank-order check and the top's schedule checks, the command ready
check against owed reports, the differential
simulation against release 2.2's RTL and its one-cycle-late case, the
clock gates' checker and its late-enable case, the partition interface
checker and its faulty copies, the partition from
synthesis through placement with its equivalence proofs, the early
sign-off checks of both levels, the top's equivalence proof, the proof
of the command-ready mutant (`make ready-proof`, with its failing cases)
and the floorplan check, and ends with a line `ci: N passed, N failed`.
`.ci/run` first makes sure that the clone holds release 2.2's commit,
which the differential simulation reads. The bench's sign-off groups
use 8 cores, the differential simulation runs 8 simulations at once, and
the gate check builds on 8 cores and runs 4 simulations at once. In a
clean clone of 9db9ca9 with an empty HOME, `.ci/run` ended with 20
passed and 0 failed in 1,118 s, within the 20 minutes aimed for CI, of
which the bench with coverage and mutants took 494 s and the command
ready check 3 s (on 6f4ec27, with the bench on 4 cores and the gate
check's runs one at a time, 1,925 s).

`make signoff` rebuilds both levels from a clean checkout to GDS, with
the ECO stage after routing and the fill stage after it, proves both levels' RTL against their
synthesized netlists and the command-ready mutant harmless, runs the
sign-off command on the partition
and then the top, checks the fill and the outline, extracts both levels
with their fill, writes the hand-off views from that extraction
(`build/handoff`, described in the integration notes), times both levels
with their fill, reads the views back, runs the kit's DRC with its filler
tables on the merged layout and its density deck with the slid windows
(sign-off's own drc check treats the partitions as black boxes, and the
partition is shorter than a window, so this measurement stands in for a
density check at sign-off), and runs the project's own checks (floorplan at
both levels, four-state reset check, command ready check, tracking
latency, scan flush, flat
timing, clock skew over all levels, clock slew, the lane skew report, the
proof behind the scan-pin false paths, the corridor coupling bound, the
bank order and the schedule checks), and ends with the power tables by
unit, class and workload phase (`make power-measure`, scripts' notes,
section 9). With `SIGNOFF_FLAGS=--release` both
sign-off runs are release runs. The fill, density and timing with fill
are described in Timing checks of the hierarchy, section 8, and `make
fill-measure FILL_SOURCE=build FILL_WORK=DIR` measures them again into a
folder of its own. The metal-only ECO scripts of release 1.3.1
(`flow/metal_eco.mk`, `flow/scripts/metal_eco*`,
`scripts/mask_compare.py`, `scripts/lef_compare.py`) stay for the grade's
next change in metal only, and now keep the base's fill, refill only
Metal1 to Metal4 and compare the masks with each filler datatype counted
with its metal (integration notes, section 10.7); release 1.3.1's patch
and checksums are at b0bd5a2. `make cases` regenerates the reference model's test cases,
`make model` runs the model's self-test, `python3 model/acq_model.py
--cycles` prints the model's cycle count of a hypothesis, and `make
cells` prints the cell counts.

The project needs the sign-off command `signoff` (version 1.6d), the
OpenROAD flow scripts with the IHP SG13G2 platform, OpenROAD and OpenSTA,
Verilator, KLayout and Python 3 with NumPy. The synthesis,
place-and-route, simulation and equivalence tools, their versions and
which step each runs, are described in `tools/README.rst`. Every step
reads the kit's own cell library release 0.1.4.

## Building release 2.2

Release 2.2 stays buildable at its commit, in a clone of its own with an
empty build folder:

    git clone REPOSITORY acq-2.2 && cd acq-2.2 && git checkout afa68bd
    mkdir -p /var/cache/acq-2.2 && ln -s /var/cache/acq-2.2 build
    make signoff SIGNOFF_FLAGS=--release

It signs off acq_subband_lp and acq_top_lp with the bench of that commit,
whose lane agent is older than the one locked now. Its relay mutant
proof runs there (`make mutant-proof`). Its figures are those of the
section "Release 2.2".

## Building release 2.1

Release 2.1 stays buildable at its commit, in a clone of its own with an
empty build folder:

    git clone REPOSITORY acq-2.1 && cd acq-2.1 && git checkout bd24610
    mkdir -p /var/cache/acq-2.1 && ln -s /var/cache/acq-2.1 build
    make signoff SIGNOFF_FLAGS=--release

It signs off the configurations acq_subband_fr and acq_top_fr, whose
locked limits stay in signoff/. Its figures are those of the section
"Release 2.1".

## Building release 2.0

Release 2.0 stays buildable at its commit, in a clone of its own with an
empty build folder, as the half-rate releases below are:

    git clone REPOSITORY acq-2.0 && cd acq-2.0 && git checkout 99267ae
    mkdir -p /var/cache/acq-2.0 && ln -s /var/cache/acq-2.0 build
    make signoff SIGNOFF_FLAGS=--release

Its layouts carry no fill, its top's rows span the die, and its hand-off
views come from sign-off's unfilled parasitics. Its figures are those of
the section "Release 2.0".

## Building the half-rate releases

Main builds the full-rate grade only. Each half-rate release is built at
its own commit, in a clone of its own with an empty build folder (a link
`build` to a folder outside the clone), by `make signoff`, which rebuilds
its levels from synthesis to GDS and runs its sign-off configurations and
own checks. The commits are given in the following table.

| Release | Commit | Configurations | What `make signoff` builds |
|---|---|---|---|
| 1.0 | 89a285c | acq_subband, acq_top | the row of four partitions |
| 1.1 | db30c57 | acq_subband, acq_top | two rows of two |
| 1.2 | 713e6d2 | acq_subband, acq_top | two rows of two, with the ECO stage's sizing against the corridor bound |
| 1.3 | 7edf61c | acq_subband, acq_top, acq_top_eco | spare cells, and release 1.3.1 from them |
| 1.3.1 | b0bd5a2 | acq_subband, acq_top, acq_top_eco | release 1.3, then its metal-only ECO from `eco/` |

For example, for release 1.3.1:

    git clone REPOSITORY acq-1.3.1 && cd acq-1.3.1 && git checkout b0bd5a2
    mkdir -p /var/cache/acq-1.3.1 && ln -s /var/cache/acq-1.3.1 build
    make signoff

Each release's README, at its commit, gives its figures and the build
they came from; those of releases 1.3 and 1.3.1 are also kept below.

## Releases 1.3 and 1.3.1 (half-rate grade)

The half-rate releases' figures below are kept as they stood at commit
ea552e4, and their files (`eco/`, the configurations acq_subband,
acq_top and acq_top_eco) are at their commits. Their layout pictures are
at commit 7edf61c.

Release 1.3 is commit 7edf61c. Release 1.3.1 is commit b0bd5a2, which
adds to it the sign-off record of release 1.3.1's bench (72a5ace), the
read-back's handling of open outputs (619971b) and the comparison of the
abstracts (b0bd5a2), and starts from release 1.3's layouts. Both keep
release 1.2's floorplan,
with the four partitions in two rows of two, 1,497.00 x 604.80 um each,
the band along the south edge and a TopMetal1 corridor over each south
partition's ports that reaches the north row (specification, section 7).
The outline is 3,009.12 x 1,576.26 um, 1.91 times as wide as tall.

Both releases were built once from a fresh clone of 7edf61c with an
empty build folder by `make signoff`, and the sign-off command was then
run with `--release` on each configuration of that build. Every figure
below comes from that build, which is called the release build (run record
release_1_3). The first `make signoff` in that build ended
with 17 of 30 steps passed. Its top sign-off run found its folder holding files that a
build stopped in the same folder a minute earlier had left, so it and the eight steps that read it failed. The
hand-off read-back counted the spare cells' open outputs as drivers
without parasitics (views-eco, handoff-check-eco, flat-timing-eco), and
release 1.3.1's record lacked its bench figures (signoff-eco). After the
fixes (619971b and 72a5ace, which change the read-back's filter and the
record), each failed step was run again in the same build folder and
passed, and release 1.3.1's abstract is now held to release 1.3's pins
and size (see below). The release runs of the partition and the top ran at
7edf61c and that of release 1.3.1 at 72a5ace, all on that build. The
layouts were not built again, and `make eco-base` matched the recorded
checksums before and after.

#### Release 1.3

- Spare cells at both levels: 29 clusters of 18 cells in each partition
  and 55 in the top's band, every row location within 98.4 um (partition)
  and 96.4 um (top) of one (integration notes, section 14.8).
- Lane capture: each lane's clock mux is fixed at its clock pin, and the
  capture flops hang on a buffer of their own after it. The lane data now
  leads its clock by at most 0.388 ns at the slow corner, which
  leaves 0.412 ns in the 0.8 ns window (0.091 ns in release
  1.2), and 0.639 ns at the fast corner.
- Sign-off's clock group and `make clock-skew` measure different sinks.
  The group's figure is the widest spread of one clock's arrivals over
  the top's own registers, without SRAM or partition pins, which in
  release 1.2 was scan_clk in shift (0.661 ns) and in release 1.3 is
  1.084 ns. The lane capture flops now see scan_clk one buffer after
  their mux, which widens that spread; release 1.3's figure was not traced
  sink by sink. `make clock-skew` gives the core_clk spread over the flops of
  the top and the four partitions in function, 0.313 ns against the
  0.6 ns target (integration notes, section 14.4). The group sets no
  limit on its figure and passes.
- The checksums of release 1.3's routed top and partition, their
  netlists and the partition's views are recorded in
  `eco/release_1_3.sha256` at release 1.3.1's commit, and `make eco-base`
  there compares a build with them before the ECO:

      881f187a61559285cfc6b31d64bf1eadf22dcfc547d079322eca6a8bc9fe42cd  flow/acq_top/results/ihp-sg13g2/acq_top/base/6_final.def
      e401d0a4533162459bc641499bdc8e770e73ab13c1bde18b66e2269b0c899161  flow/acq_top/results/ihp-sg13g2/acq_top/base/6_final.v
      41bad2caaa4651f2f99d7a8ceef9a0c99b4e6e9e2717e106f4761d03ca1edce3  flow/acq_subband/results/ihp-sg13g2/acq_subband/base/6_final.def
      bd0a5387fc5cb419e60158a19c05080c0287d18985fb39314782b8132a561853  flow/acq_subband/results/ihp-sg13g2/acq_subband/base/6_final.v
      bf38b578771411efa96e9c516e229f7b3c6a3113a199f5b4a10a9bc0636773a4  views/acq_subband.lef
      41bad2caaa4651f2f99d7a8ceef9a0c99b4e6e9e2717e106f4761d03ca1edce3  views/acq_subband.def
      bd0a5387fc5cb419e60158a19c05080c0287d18985fb39314782b8132a561853  views/acq_subband.v
      5c3a00d7644c3046f8fa91f984ba11c8acddb8edf8afa63c287b4ab19f017231  views/acq_subband_slow.lib
      9cb7d82049ba8df75861c4ca1e53502bd102dd6ded1b58301ed31c082276079b  views/acq_subband_typ.lib
      24fb175741dd17eadc36b54c68c7809f82a0504012be5eae6eced9b3efc943c6  views/acq_subband_fast.lib

#### Release 1.3.1

- An accepted START clears both lane slip counts in the cycle in which it
  clears the dwell's stopped and slipped bits, a slip in that cycle is not
  counted, and a START rejected with BUSY clears nothing (interface,
  section 5). The RTL, model and testbench change is the patch in `eco/`,
  and release 1.3's files are unchanged.
- The change is made on release 1.3's routed top in metal only, with 11
  spare cells and 25 nets touched. No cell is added, removed, moved or
  resized, and Via4, Metal5, TopVia1 and TopMetal1 are unchanged.
- The masks that change are Metal1 to Metal4 and Via1 to Via3, and nothing
  changes inside a partition or SRAM outline (`make mask-compare`).

Open, and stated as such:

- Release 1.3.1's abstract keeps release 1.3's 137 pins and its size,
  but not its blockages, which follow the top's own wiring on Metal1 to
  Metal4: 15,332 blockage shapes against 5,581. The abstract of the ECO
  layout is written from its DEF, and the two abstracts cut the same
  blocked areas into different rectangles as well. A LEF equal to release
  1.3's, as planned, was not reached. An abstract that blocks Metal1 to
  Metal4 whole over the block would stay unchanged under a metal-only
  change there, and is left for the next base. This stays open as the
  pending row handoff_lef_eco of that release, at its commit.
- The corridor coupling bound leaves +0.078 ns of setup in func at the
  slow corner with the capture clock's rise (+0.136 ns in release 1.2).
  It assumes a Miller factor of 2 for every top wire, takes its wire ends
  from a coarse solution in three dimensions, taken twice, and does not
  hold for floating fill that the chip may place on the lower layers over
  the partition.
- The ECO reads lane-active from the lane flops at the west edge, since
  every other net that carries it runs on Metal5, and carries it 2.8 mm
  east through four spare inverters a lane. 11 spare cells were used,
  against about five in the plan.
- The top is 1.29 times the requirements' estimate of cells, and the
  sizing parameter `BFLY_CYCLES = 1` is not implemented.
- Three partition mutants and two top mutants survive, each with its
  reason in the testbench's README.
- The DRC deck's density rules were not run, and the layout carries no
  metal fill. LVS takes the SRAMs as black boxes, and the hand-off views
  that rest on SRAM abstracts or a typical-only model are marked as
  estimates in the hand-off folder.
- The hand-off timing model differs from the netlist by up to 17.3 ps
  against the read-back's 20 ps tolerance, and the earliest SRAM clock pin
  leads the flops that capture its read data by 0.022 ns at the fast
  corner.

### Targets and results of releases 1.3 and 1.3.1

#### Release 1.3

The targets of the requirements are given against the measured results of
release 1.3 in the following table. Each figure comes from the release
build, the sign-off figures from its release runs and the others from the
make target named. The runs are recorded in `runs/`, and excerpts of the
reports are in `runs/reports/`.

| Target | Required | Measured | Source | Status |
|---|---|---|---|---|
| core_clk setup, slow corner | 8.5747 ns, 5% OCV, 250 ps | +0.901 ns partition, +0.667 ns top | sign-off | met |
| Hold, every corner | >= 0, 50 ps | +0.073 ns partition, +0.085 ns top | sign-off | met |
| Mode shift (25 MHz), setup and hold | >= 0 | +7.733 / +0.085 ns top | sign-off | met |
| Flat timing over both levels, both modes and corners | >= 0 | setup +0.672 ns, hold +0.073 ns | make flat-timing | met |
| Hypothesis interval (hyp_cycles) | <= 22,000 cycles | 18,724 | bench, workload run | met |
| core_clk skew over all levels | <= 0.6 ns | 0.313 ns (slow), 0.193 ns (fast) | make clock-skew | met |
| core_clk insertion over all levels | <= 5.1 ns | 2.335 ns (slow) | make clock-skew | met |
| Clock-path transition | <= 0.30 ns | 0.221 ns top, 0.169 ns partition (slow) | make clock-slew | met |
| Lane data to clock at the capture flops | within 0.8 ns | at most 0.388 ns (slow), 0.161 ns (fast) | make lane-skew | met |
| Forwarded-clock insertion | at most 1.5 ns | 0.771 ns at most (slow) | make lane-skew | met |
| Tracking latency from FIFO read | exactly 4 cycles | 4, with correct stamps, at 16 lane-clock phase pairs with and without jitter, final netlists | make track-latency-final | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.087% and 0.163% | sign-off | met |
| Start utilization | 52% partition, 50% top | 51.8% and 49.4% at the floorplan, before the spare cells (which add 1.4 and 1.5 points) | make check-floorplan-subband, -top | met |
| Spare cells | a cluster within about 100 um of every row location | 29 clusters (98.4 um) and 55 (96.4 um) | make check-floorplan-subband, -top | met |
| Channels between instances | <= 40 um | 15.00 um between columns, 15.12 um between rows, 20.16 um within SRAM pairs | make check-floorplan-top | met |
| Outline | about 2 : 1 | 3,009.12 x 1,576.26 um, 1.91 : 1 | make check-floorplan-top | met |
| Corridor use | <= 75% | 69% over P0, 68% over P1 | make check-floorplan-top | met |
| Coupling under the corridor | covered in the partition's timing | setup bound +0.078 ns, hold bound +0.027 ns | make corridor-coupling | met |
| Die area goal | <= 4,880,000 um2 top, 935,000 um2 partition | 4,743,155 and 905,386 um2 | sign-off goals | met |
| Cells | about 15,000 and 14,000 | 13,812 and 18,047 | sign-off record | see below |
| Routing layers | Metal5 partition, TopMetal1 top | as required | sign-off | met |
| Scan shift through every chain | all chains | 4 chains of 441 to 442, 8 of 1,394 to 1,397 flops | make scan-flush-subband, -top | met |
| No unknown control output after reset | four-state | none, final netlists | make xcheck-final | met |

#### Release 1.3.1

Release 1.3.1 is signed off with its own configuration,
`signoff/acq_top_eco.toml`, which includes the top's locked limits and
adds the frozen table and its goals. Its results are given in the
following table, from the same build.

| Target | Required | Measured | Source | Status |
|---|---|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | sign-off frozen group | met |
| Base layers, ports, pins, outline | as release 1.3 | 0 changes each | sign-off frozen group | met |
| Via4, Metal5, TopVia1, TopMetal1 | unchanged | unchanged | sign-off frozen group | met |
| Equivalence with the patched RTL's netlist, and with the RTL | proved | pass, 6 and 7 items | sign-off equiv, rtl | met |
| core_clk setup and hold | as the top | +0.666 ns, +0.085 ns | sign-off | met |
| Flat timing, both modes and corners | >= 0 | setup +0.672 ns, hold +0.073 ns | make flat-timing-eco | met |
| core_clk skew and insertion | <= 0.6 ns, 5.1 ns | 0.313 ns, 2.335 ns (slow) | make clock-skew-eco | met |
| Lane data to clock | within 0.8 ns | at most 0.388 ns (slow), 0.161 ns (fast) | make lane-skew-eco | met |
| Tracking latency, scan flush, four-state | as the top | 16 of 16 runs, 8 chains, no unknown output | make track-latency-eco, scan-flush-eco, xcheck-eco | met |
| Changed masks | metal only, none inside a partition | Metal1 to Metal4, Via1 to Via3 | make mask-compare | met |
| Hand-off views read back, LEF unchanged | pass | read back within 15 ps and 20 ps; pins and size as release 1.3, blockages follow the new wiring | make views-eco handoff-check-eco | met, LEF blockages differ |

The lane data now meets its clock 0.412 ns inside the 0.8 ns window at
the slow corner and 0.639 ns at the fast corner. The two-row outline
comes from the partition's width. A partition and its 15 um channel span
twenty 75.6 um strap pitches (1,512 um), and its height follows from 52%
utilization (604.80 um). The 512x64 SRAM lies along the partition's south
edge, and a rotated one would stand 784.5 um tall with all its pins on one
edge (specification, section 7.1).

The top's synthesized netlist holds 18,047 cells by sign-off's count. That
is 1.29 times the requirements' estimate of 14,000 cells. Against the
specification's planned size of 28,000 cells, which the locked limits
give as twice that estimate, it is 0.64 times, and the netlist may hold
1.5 times the planned size. The sizing parameter `BFLY_CYCLES` stands at
2, the baseline (it sizes only the partition, and 1 is not implemented).
Most of the excess over the estimate is the analysis bank's 32-sample
history and its shared multipliers (about 5,700 cells) and the peak
finder and accumulator pipelines. Nothing was padded or cut. The spare
cells (990 at the top, 522 in each partition) are placed cells and are
not in these counts.

### Sign-off runs of releases 1.3 and 1.3.1

The runs of the release build are given in the following table. Their
verdict lines are in `runs/reports/`.

| Configuration | Run | Verdict |
|---|---|---|
| acq_subband | signoff run --release, 7edf61c | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| acq_top | signoff run --release, 7edf61c | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |
| acq_top_eco (release 1.3.1) | signoff run --release, 72a5ace | SIGNOFF PASS: 32 passed; not applicable: rebuilt, faults |
| acq_subband | make signoff, first run | SIGNOFF PASS: 30 passed |
| acq_top | make signoff-top, run again in the same build | SIGNOFF PASS: 31 passed |
| acq_top_eco | make signoff, first run | SIGNOFF FAIL: 31 passed; failed: record (bench figures not yet recorded) |
| acq_top_eco | make signoff-eco, run again in the same build at d24b929 | SIGNOFF PASS: 32 passed; not applicable: rebuilt, faults |

The project's own steps of `make signoff` passed in the same build, on
release 1.3 (floorplan at both levels, four-state reset check, tracking
latency 16 of 16, scan flush at both levels, flat timing, clock skew,
lane skew, clock slew, the scan-enable proof, the corridor coupling
bound, the hand-off views with their read-back and the broken-view test,
and the kit's DRC of the merged layout) and on release 1.3.1 (its
hand-off views and read-back, the kit's DRC of its merged layout, the
mask comparison, flat timing, clock skew, lane skew, the four-state
check, tracking latency and scan flush). `make corridor-density` and
`make corridor-extraction` were run on the same build.

An excerpt of release 1.3.1's release run, with its frozen group, is given
below. The whole report is kept in `runs/reports/signoff_acq_top_eco.txt`.

    signoff run signoff/acq_top_eco.toml --release
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  bench        18 of 18 items passed, 101 s
    PASS  frozen       8 of 8 items passed, 161 s
            pass  base_layers     0 changes
            pass  ports           0 changes
            pass  pins            0 changes
            pass  outline         0 changes
            pass  layer/Via4      0 changes
            pass  layer/Metal5    0 changes
            pass  layer/TopVia1   0 changes
            pass  layer/TopMetal1 0 changes
    PASS  antenna      1 of 1 items passed, 31 s
    PASS  gatesim      24 of 24 items passed, 601 s
    PASS  rtl          7 of 7 items passed, 617 s
    PASS  lvs          11 of 11 items passed, 677 s
    PASS  drc          3 of 3 items passed, 720 s
    PASS  goals        6 of 6 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25
    SIGNOFF PASS acq_top_eco: 32 passed; not applicable: rebuilt, faults

## Release 1.2

Release 1.2 is commit 713e6d2, which stays buildable. It had the
floorplan of release 1.3 without spare cells, and its lane data led the
clock by 0.709 ns at the slow corner. It was signed off at both levels
with `--release` on a clean build (layouts of runs subband_route_5 and
top_route_18).

## Release 1.0

Release 1.0 is commit 89a285c, which stays buildable. It stood the four
partitions, 816.6 um wide, in one row, with an outline of 3,311.52 x
1,425.06 um (2.32 : 1), and was signed off at both levels from a clean
build (layouts of runs subband_route_3 and top_route_10).

## Release 1.1

Release 1.1 is commit db30c57, built by `make signoff` from a clean clone
of 238b654 and signed off at both levels with `--release`. It has the
floorplan of release 1.2 but not the ECO stage's sizing against the
corridor bound. Its corridor coupling check failed on the earlier bound
(setup -2.273 ns with the capture clock's rise), and the bound of release
1.2 also fails on its partition (setup -0.255 ns), so that item stayed
open there.
