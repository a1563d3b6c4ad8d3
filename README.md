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

![Routed acq_top: four partitions in a row along the north edge, the top's band and its four accumulator SRAMs along the south edge](doc/images/acq_top_routed.png)

The picture is the routed top of run top_route_10, drawn by `make pictures
LAYOUT_PICTURE_STAGE=6_final`, which also draws the partition
(`doc/images/acq_subband_routed.png`).

## Status

### Work in progress: two rows of two (release 1.1, not released)

The main branch now holds the two-row layout of specification 7: four
1,497 um partitions in two rows of two, the band along the south edge,
and the north row reached over the south row through a TopMetal1
corridor above each south partition's ports. This layout is not signed
off yet, and release 1.0 (below) stays the released block. Its state at
commit ce9042c and the commits after it:

| Item | Figure | Run | Result |
|---|---|---|---|
| Outline | 3,009.12 x 1,576.26 um, ratio 1.91, 4,743,155 um2 | floorplan check of the placed top | met, not signed off |
| Partition | 1,497.00 x 604.80 um, 905,386 um2 | trial sign-off of acq_subband | every check passed but record, whose figures were then recorded |
| Partition setup, hold | +0.842 ns, +0.084 ns | same | met |
| Top setup, hold | +0.505 ns, +0.070 ns | `signoff --only slack,electrical` of acq_top | met |
| Flat timing | setup +0.504 ns; hold +0.013 ns in shift at the fast corner | `make flat-timing` on the trial runs, read with release 1.0's hand-off constraints | met, thin in shift |
| core_clk skew, insertion | 0.282 ns, 2.443 ns | `make clock-skew` | met |
| Clock-tree slew | worst 0.283 ns against the new 0.30 ns limit | `make clock-slew` | met |
| Lane data against lane clock | worst lead 0.693 ns against 0.8 ns | `make lane-skew` | met |
| Corridor use | 69% over P0, 68% over P1 (limit 75%) | floorplan check | met |
| Coupling under the corridor | setup +0.839 ns without the bound, -2.273 ns with it and the clock's rise; hold bound -0.165 ns | `make corridor-coupling` | not met |
| Top's whole sign-off | running at the end of the session | so_top_full1 | open |

Not yet done for release 1.1: the top's whole sign-off, the hand-off
set, tracking latency and scan flush on the new layout, the clean build
and the release runs, the run records of the two-row runs, both layout
pictures and report excerpts. The pending list names the open items.

### Release 1.0

Release 1.0 of the block is commit 89a285c. A clean build (`make
signoff` from a fresh clone with an empty build folder, at commit
9043f1e) ended with both levels in SIGNOFF PASS, the hand-off views
written and read back, and all 17 of its steps passing, among them every
one of the project's own checks. The release runs of the sign-off command
(`signoff run --release`) were then made at 89a285c on that build, and
both passed (acq_subband 30 checks passed, acq_top 31). The figures below
come from that build, whose layouts are those of runs subband_route_3 and
top_route_10.

Closed in this release: partitions narrowed to 816.6 um, so that the
outline falls from 2.76 : 1 to 2.32 : 1, one cell library release (the kit's 0.1.4) in every step, the flow's routed timing
within a few ps of sign-off's, setup margin of at least +0.50 ns at
sign-off and over the flattened hierarchy in both modes and corners, a
scripted ECO stage on the routed database of each level, coverage in CI,
the hand-off set with its read-back, and both customer results from the
final layout (the per-lane skew report and the tracking-latency
simulation).

Open, and stated as such: the outline is 2.32 : 1 against about twice as
wide as tall, which is as narrow as a row of four partitions can be at
52% and 50% (below); the top is 1.29 times its planned cell count; the
sizing parameter `BFLY_CYCLES = 1` is not implemented; three partition
mutants and two top mutants survive, each with its reason in
`tb/README.rst`; the DRC deck's density rules were not run, LVS takes the
SRAMs as black boxes, and the hand-off views that rest on SRAM abstracts
or a typical-only model are marked as estimates in the hand-off folder.

## Targets and results

The targets of the requirements are given against the measured results in
the following table. Each figure comes from the clean build of the
release, the sign-off figures from its whole runs and the others from the
make target named. The runs are recorded in `runs/`, and excerpts of the
reports are in `runs/reports/`.

| Target | Required | Measured | Source | Status |
|---|---|---|---|---|
| core_clk setup, slow corner | 8.5747 ns, 5% OCV, 250 ps | +0.502 ns partition, +0.606 ns top | sign-off | met |
| Hold, every corner | >= 0, 50 ps | +0.064 ns partition, +0.061 ns top | sign-off | met |
| Mode shift (25 MHz), setup and hold | >= 0 | +7.728 / +0.061 ns top | sign-off | met |
| Flat timing over both levels, both modes and corners | >= 0 | setup +0.501 ns, hold +0.063 ns | make flat-timing | met |
| Hypothesis interval (hyp_cycles) | <= 22,000 cycles | 18,724 | bench, workload run | met |
| core_clk skew over all levels | <= 0.6 ns | 0.485 ns (slow), 0.250 ns (fast) | make clock-skew | met |
| core_clk insertion over all levels | <= 5.1 ns | 2.740 ns (slow) | make clock-skew | met |
| Lane data to clock at the capture flops | within 0.8 ns | 0.60 to 0.72 ns (slow), 0.26 to 0.31 ns (fast) | make lane-skew | met |
| Forwarded-clock insertion | at most 1.5 ns | 0.82 to 0.89 ns (slow) | make lane-skew | met |
| Tracking latency from FIFO read | exactly 4 cycles | 4, with correct stamps, at 16 lane-clock phase pairs with and without jitter, final netlists | make track-latency-final | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.085% and 0.113% | sign-off | met |
| Start utilization | 52% partition, 50% top | 52.0% and 49.9% at the floorplan | make check-floorplan-subband, -top | met |
| Channels between instances | <= 40 um | 15.0 um between partitions, 20.2 um within SRAM pairs | make check-floorplan-top | met |
| Outline | about 2 : 1 | 3,311.52 x 1,425.06 um, 2.32 : 1 | make check-floorplan-top | 2.32, the narrowest row (see below) |
| Die area goal | <= 4,880,000 um2 top, 935,000 um2 partition | 4,719,115 and 901,330 um2 | sign-off goals | met |
| Cells | about 15,000 and 14,000 | 13,812 and 18,012 | make cells | see below |
| Routing layers | Metal5 partition, TopMetal1 top | as required | sign-off | met |
| Scan shift through every chain | all chains | 4 chains of 441 to 442, 8 of 1,394 to 1,397 flops | make scan-flush-subband, -top | met |
| No unknown control output after reset | four-state | none, final netlists | make xcheck-final | met |

The outline is 2.32 times as wide as tall. Within a row of four
partitions the ratio falls only as the partitions narrow, and the 512x64
SRAM (784.5 um plus its halos and the core margins) sets the least
width. At 816.6 um a partition and its 15 um channel span eleven 75.6 um
strap pitches, so every partition's straps lie on the top's. The
partition's height then follows from 52% utilization (1,103.76 um) and the
band's from 50% at the top (317.5 um). Two rows of two partitions would
reach about 2.1, but the top's region of about 340 um between the rows
would be a channel far beyond 40 um. The first pass, with partitions
892.2 um wide, gave 2.76 (specification, section 7.1).

The top is 1.29 times its planned cell count with the sizing parameter
`BFLY_CYCLES` at 2, the baseline (the parameter sizes only the partition,
and 1 is not implemented). Most of the excess is the analysis bank's
32-sample history and its shared multipliers (about 5,700 cells) and the
peak finder and accumulator pipelines. Nothing was padded or cut.

## Sign-off runs

The whole runs of the sign-off command are given in the following table.
Their verdict lines are in `runs/reports/`.

| Level | Run | Verdict |
|---|---|---|
| acq_subband | make signoff, clean build of 9043f1e | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| acq_top | make signoff, clean build of 9043f1e | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |
| acq_subband | signoff run --release, 89a285c | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| acq_top | signoff run --release, 89a285c | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |

The clean build was made at commit 9043f1e, and the release runs at
89a285c on that build. The two commits differ only in the testbench and
the runs table, and the release runs ran the bench, coverage, mutants and
gate simulation again.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the testbench with coverage and the mutants through the sign-off
command, the partition from synthesis through placement with its
equivalence proofs, the early sign-off checks of both levels and the
floorplan check, and ends with a line `ci: N passed, N failed`. In a
clean clone of 89a285c with an empty HOME, `.ci/run` ended with 8 passed
and 0 failed in 19 minutes, with the release build running beside it, and
in a clean clone of 4c33f28 alone with the same result in 12 minutes.
`make signoff` rebuilds both levels from a clean checkout to GDS,
with the ECO stage after routing, runs the sign-off command on the
partition and then the top, writes and reads back the hand-off views
(`build/handoff`, described in `doc/integration.rst`), and runs the
project's own checks (floorplan, four-state reset check, tracking latency,
scan flush, flat timing, clock skew over all levels, clock slew, the lane
skew report and the proof behind the scan-pin false paths). `make cases`
regenerates the reference model's test cases, `make model` runs the
model's self-test, and `make cells` prints the cell counts.

The project needs the sign-off command `signoff` (version 1.6d), the
OpenROAD flow scripts with the IHP SG13G2 platform, OpenROAD and OpenSTA,
Verilator, KLayout and Python 3 with NumPy. The synthesis,
place-and-route, simulation and equivalence tools, their versions and
which step each runs, are described in `tools/README.rst`. Every step
reads the kit's own cell library release 0.1.4.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | operation, clocks, throughput, arithmetic, memories, floorplan, power, budgets |
| doc/interface.rst | ports, packets, settings, ordering, resets, partition ports |
| doc/integration.rst | hand-off views, pins, power, clocks, scan and timing for chip integration |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| tb/README.rst | the testbench runs and what each checks |
| tests/cases/README.rst | the reference model's cases |
| runs/README.rst | the table of layout runs and their records |

## Release 1.0

Release 1.0 is commit 89a285c. Its design was built once from a fresh
clone with an empty build folder by `make signoff` at commit 9043f1e,
which differs from the release only in the testbench and the runs table.
The build took both levels from the RTL through synthesis, layout, the ECO
stage (which found nothing to repair at either level) and the sign-off
command, wrote and read back the hand-off views and ran the project's own
checks. The sign-off command was then run with `--release` at each level
on that build, at the release commit. The runs are given in the
following table.

| Run | Result |
|---|---|
| make signoff, acq_subband | SIGNOFF PASS, 30 passed |
| make signoff, acq_top | SIGNOFF PASS, 31 passed |
| signoff run --release, acq_subband | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| signoff run --release, acq_top | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |
| hand-off read-back and broken views | handoff-check PASS; handoff-check-broken PASS (4 of 4 broken views failed) |
| own checks | all pass: floorplan (both levels), four-state reset check, tracking latency (16 of 16), scan flush (both levels), flat timing, clock skew, lane skew, clock slew, scan-enable proof |

The layouts are those of runs subband_route_3 and top_route_10, rebuilt
with the same figures. The tools are those of `tools/README.rst`
(synthesis, place and route, simulation and equivalence) and the sign-off
command 1.6d, with the IHP SG13G2 kit's cell library release 0.1.4 in
every step. The items left open are listed under Status, each with its
reason.

