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

![Routed acq_top: four partitions in two rows of two above the top's band, which holds the four accumulator SRAMs along the south edge](doc/images/acq_top_routed.png)

The picture is the routed top of the release 1.2 build, drawn by `make
pictures LAYOUT_PICTURE_STAGE=6_final`, which also draws the partition
(`doc/images/acq_subband_routed.png`).

## Status

Release 1.2 is commit 713e6d2. It keeps release 1.1's floorplan, with the
four partitions in two rows of two, 1,497.00 x 604.80 um each, the band
along the south edge and a TopMetal1 corridor over each south partition's
ports that reaches the north row (specification, section 7). The outline
is 3,009.12 x 1,576.26 um, 1.91 times as wide as tall.

Release 1.2 closes the item that release 1.1 (commit db30c57) left open,
the coupling between the top's corridor wires and the south row's nets
below them. Its bound now comes from a field solution of the kit's layer
stack (a wire under a TopMetal1 plane, with nothing else shielding and a
Miller factor of 2), and the partition's ECO stage sizes 40 cells against
it. The corridor coupling check passes in both modes at both corners
(integration notes, section 1.1).

The release was built once from a fresh clone of 713e6d2 with an empty
build folder by `make signoff`, and the sign-off command was then run
with `--release` at each level on that build. Every figure below comes
from that build, which is called the release build. The same layouts
were built and signed off before at commit 04b3832, with release runs at
442a3da, but that commit's ECO stage named router commands in the flow's
own script. Commit be84b40 moved them into `tools/`, the layouts came out
the same byte for byte, and the release was made again.

Open, and stated as such:

- The top is 1.29 times its planned cell count, and the sizing parameter
  `BFLY_CYCLES = 1` is not implemented.
- Three partition mutants and two top mutants survive, each with its
  reason in `tb/README.rst`.
- The DRC deck's density rules were not run, and the layout carries no
  metal fill. LVS takes the SRAMs as black boxes, and the hand-off views
  that rest on SRAM abstracts or a typical-only model are marked as
  estimates in the hand-off folder.
- `make corridor-extraction`, whose lower estimate of the coupling covers
  nothing, was run on the release 1.1 build and not on the release 1.2
  build.
- Sign-off's clock group reports a core_clk skew of 0.661 ns at the top,
  while `make clock-skew` measures 0.372 ns over the registers' arrivals
  against the 0.6 ns target. The group passes.
- The corridor coupling bound takes its wire ends from a coarse solution
  in three dimensions, taken twice, assumes a Miller factor of 2 for
  every top wire, and does not hold for floating fill that the chip may
  place on the lower layers over the partition.
- Two margins are thin in the release build. The hand-off timing model
  differs from the netlist by up to 18.3 ps against the read-back's 20 ps
  tolerance, and the earliest SRAM clock pin leads the flops that capture
  its read data by 0.021 ns at the fast corner.

## Targets and results

The targets of the requirements are given against the measured results in
the following table. Each figure comes from the release build, the
sign-off figures from its whole runs and the others from the make target
named. The runs are recorded in `runs/`, and excerpts of the reports are
in `runs/reports/`.

| Target | Required | Measured | Source | Status |
|---|---|---|---|---|
| core_clk setup, slow corner | 8.5747 ns, 5% OCV, 250 ps | +0.842 ns partition, +0.705 ns top | sign-off | met |
| Hold, every corner | >= 0, 50 ps | +0.084 ns partition, +0.097 ns top | sign-off | met |
| Mode shift (25 MHz), setup and hold | >= 0 | +7.893 / +0.098 ns top | sign-off | met |
| Flat timing over both levels, both modes and corners | >= 0 | setup +0.704 ns, hold +0.084 ns | make flat-timing | met |
| Hypothesis interval (hyp_cycles) | <= 22,000 cycles | 18,724 | bench, workload run | met |
| core_clk skew over all levels | <= 0.6 ns | 0.372 ns (slow), 0.183 ns (fast) | make clock-skew | met |
| core_clk insertion over all levels | <= 5.1 ns | 2.242 ns (slow) | make clock-skew | met |
| Clock-path transition | <= 0.30 ns | 0.247 ns top, 0.177 ns partition (slow) | make clock-slew | met |
| Lane data to clock at the capture flops | within 0.8 ns | at most 0.709 ns (slow), 0.287 ns (fast) | make lane-skew | met |
| Forwarded-clock insertion | at most 1.5 ns | 0.849 ns at most (slow) | make lane-skew | met |
| Tracking latency from FIFO read | exactly 4 cycles | 4, with correct stamps, at 16 lane-clock phase pairs with and without jitter, final netlists | make track-latency-final | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.074% and 0.128% | sign-off | met |
| Start utilization | 52% partition, 50% top | 51.8% and 49.4% at the floorplan | make check-floorplan-subband, -top | met |
| Channels between instances | <= 40 um | 15.00 um between columns, 15.12 um between rows, 20.16 um within SRAM pairs | make check-floorplan-top | met |
| Outline | about 2 : 1 | 3,009.12 x 1,576.26 um, 1.91 : 1 | make check-floorplan-top | met |
| Corridor use | <= 75% | 69% over P0, 68% over P1 | make check-floorplan-top | met |
| Coupling under the corridor | covered in the partition's timing | setup bound +0.136 ns, hold bound +0.022 ns | make corridor-coupling | met |
| Die area goal | <= 4,880,000 um2 top, 935,000 um2 partition | 4,743,155 and 905,386 um2 | sign-off goals | met |
| Cells | about 15,000 and 14,000 | 13,812 and 18,050 | sign-off record | see below |
| Routing layers | Metal5 partition, TopMetal1 top | as required | sign-off | met |
| Scan shift through every chain | all chains | 4 chains of 441 to 442, 8 of 1,394 to 1,397 flops | make scan-flush-subband, -top | met |
| No unknown control output after reset | four-state | none, final netlists | make xcheck-final | met |

The lane data leads its clock by up to 0.709 ns at the slow corner, which
leaves 0.091 ns against the 0.8 ns window (0.146 ns in release 1.1). The
top's lanes were placed again when the top was synthesized against the
partition's new views.

The two-row outline comes from the partition's width. A partition and its
15 um channel span twenty 75.6 um strap pitches (1,512 um), and its
height follows from 52% utilization (604.80 um). The 512x64 SRAM lies
along the partition's south edge, and a rotated one would stand 784.5 um
tall with all its pins on one edge (specification, section 7.1).

The top is 1.29 times its planned cell count with the sizing parameter
`BFLY_CYCLES` at 2, the baseline (the parameter sizes only the partition,
and 1 is not implemented). Most of the excess is the analysis bank's
32-sample history and its shared multipliers (about 5,700 cells) and the
peak finder and accumulator pipelines. Nothing was padded or cut.

## Sign-off runs

The runs of the release build are given in the following table. Their
verdict lines are in `runs/reports/`.

| Level | Run | Verdict |
|---|---|---|
| acq_subband | make signoff, release build of 713e6d2 | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| acq_top | make signoff, release build of 713e6d2 | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |
| acq_subband | signoff run --release, 713e6d2 | SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| acq_top | signoff run --release, 713e6d2 | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |

`make signoff` ended with 19 steps passed and none failed, in 53 minutes.
Its steps are the feed points, both sign-off runs, the hand-off views
with their read-back and the broken-view test, the kit's Metal2 to
TopMetal1 rules on the merged hand-off layout, and the project's own
checks: floorplan (both levels), four-state reset check, tracking latency
(16 of 16), scan flush (both levels), flat timing, clock skew, lane skew,
clock slew, the scan-enable proof and the corridor coupling bound.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the testbench with coverage and the mutants through the sign-off
command, the partition from synthesis through placement with its
equivalence proofs, the early sign-off checks of both levels and the
floorplan check, and ends with a line `ci: N passed, N failed`. In a
clean clone of 713e6d2 with an empty HOME, `.ci/run` ended with 8 passed
and 0 failed in 19 minutes, with the release build's sign-off runs
beside it.
`make signoff` rebuilds both levels from a clean checkout to GDS,
with the ECO stage after routing, runs the sign-off command on the
partition and then the top, writes and reads back the hand-off views
(`build/handoff`, described in `doc/integration.rst`), and runs the
project's own checks (floorplan, four-state reset check, tracking latency,
scan flush, flat timing, clock skew over all levels, clock slew, the lane
skew report, the proof behind the scan-pin false paths and the corridor
coupling bound), and the kit's DRC of the merged hand-off layout
(`make merged-drc`). `make corridor-extraction` extracts the partition
with the top's corridor wires over it. `make cases`
regenerates the reference model's test cases, `make model` runs the
model's self-test, and `make cells` prints the cell counts.

The project needs the sign-off command `signoff` (version 1.6d), the
OpenROAD flow scripts with the IHP SG13G2 platform, OpenROAD and OpenSTA,
Verilator, KLayout and Python 3 with NumPy. The synthesis,
place-and-route, simulation and equivalence tools, their versions and
which step each runs, are described in `tools/README.rst`. Every step
reads the kit's own cell library release 0.1.4.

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
