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

![Routed acq_top: four partitions in a row, the top's band and its four accumulator SRAMs along the south edge](doc/images/acq_top_routed.png)

The picture is the routed top of run top_route_9, drawn by `make pictures
LAYOUT_PICTURE_STAGE=6_final`.

## Status

Both levels pass their whole sign-off runs: `acq_subband` and `acq_top`
each end in SIGNOFF PASS on the layouts of runs subband_route_2 and
top_route_9 (figures below from commit 2a697a4 and those runs). The
project's own checks pass as well, but one target of the requirements is
missed: the outline is 2.76 times as wide as tall against about twice, so
the block is **not signed off against every target**. That item stands in
`signoff/pending` with its cause.

The RTL is frozen at commit 2a697a4. The one change after the first
freeze (f8dc5c7) holds the partition reset inactive in mode shift, which
the scan flush of the routed top showed to be missing. At the freeze the
partition has 13,812 cells (199,094 um2 of logic) after synthesis and the
top 18,340 cells (326,537 um2). The die is 3,613.92 x 1,307.88 um
(4.73 mm2), with partitions of 892.20 x 1,013.04 um.

## Targets and results

The targets of the requirements are given against the measured results in
the following table. Each figure names the run that made it; the runs are
recorded in `runs/`, and excerpts of the own checks' reports are in
`runs/reports/`.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| core_clk, slow corner, setup | 8.5747 ns, 5% OCV, 250 ps | +0.571 ns partition, +0.044 ns top | subband_route_2, top_route_9 | met |
| Hold, slow and fast | >= 0, 50 ps | +0.071 ns partition, +0.063 ns top | subband_route_2, top_route_9 | met |
| Mode shift, setup and hold | 25 MHz | +7.271 / +0.063 ns top | top_route_9 | met |
| Flat timing over both levels | >= 0 | setup +0.005 ns, hold +0.055 ns | make flat-timing, top_route_9 | met |
| Hypothesis interval (hyp_cycles) | <= 22,000 cycles | 18,724 | bench, workload run | met |
| core_clk skew over all levels | <= 0.6 ns | 0.261 ns (slow), 0.175 ns (fast) | make clock-skew, top_route_9 | met |
| core_clk insertion over all levels | <= 5.1 ns | 2.702 ns (slow) | make clock-skew, top_route_9 | met |
| Lane data to clock at capture flops | within 0.8 ns | 0.44 to 0.50 ns (slow), 0.19 to 0.21 ns (fast) | make lane-skew, top_route_9 | met |
| Forwarded-clock insertion | 1.5 ns | 0.63 to 0.66 ns (slow) | make lane-skew, top_route_9 | within |
| Tracking latency from FIFO read | exactly 4 cycles | 4, with correct stamps, at 16 lane-clock phase pairs with and without jitter, final netlists | make track-latency-final | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.11% and 0.12% | subband_route_2, top_route_9 | met |
| Start utilization | 52% partition, 50% top | 51.7% and 49.2% at the floorplan | subband_route_2, top_route_9 | met |
| Channels between instances | <= 40 um | 15 um | make check-floorplan-top | met |
| Outline | about 2 : 1 | 2.76 : 1 | make check-floorplan-top | open |
| Cells | about 15,000 and 14,000 | 13,812 and 18,340 | make cells at 2a697a4 | see below |
| Routing layers | Metal5 partition, TopMetal1 top | as required | subband_route_2, top_route_9 | met |
| Scan shift through every chain | all chains | 4 chains of 441 to 443, 8 of 1,382 to 1,385 flops | make scan-flush-subband, -top | met |
| No unknown control output after reset | four-state | none, final netlists | make xcheck-final | met |

The outline is open because four partitions in a row at 52% utilization
are 1,013 um tall, and a ratio of 2 would need them about 1,800 um tall at
about 30% utilization. The top is 1.31 times its planned cell count with
the sizing parameter `BFLY_CYCLES` at 2, the baseline (the parameter sizes
only the partition, and 1 is not implemented). Most of the excess is the
analysis bank's 32-sample history and its shared multipliers (about 5,700
cells) and the peak finder and accumulator pipelines. Nothing was padded
or cut. The forwarded-clock insertion of 1.5 ns is read as a maximum; the
binding part, data and clock within 0.8 ns, is met.

## Sign-off runs

The last whole runs of the sign-off command are given in the following
table. Their verdict lines are in `runs/reports/`.

| Level | Layout | Verdict |
|---|---|---|
| acq_subband | subband_route_2 | SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults |
| acq_top | top_route_9 | SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the testbench and the mutants through the sign-off command, the
partition from synthesis through placement with its equivalence proofs,
the early sign-off checks of both levels and the floorplan check, and ends
with a line `ci: N passed, N failed`. `make signoff` rebuilds both levels
from a clean checkout to GDS, runs the sign-off command on the partition
and then the top, and runs the project's own checks (floorplan, four-state
reset check, tracking latency, scan flush, flat timing, clock skew over all
levels, the lane skew report and the proof behind the scan-pin false paths). `make cases` regenerates the reference
model's test cases, `make model` runs the model's self-test, and `make cells` prints the cell counts.

The project needs the sign-off command `signoff` (version 1.6d), the
OpenROAD flow scripts with the IHP SG13G2 platform, Verilator, KLayout and
Python 3 with NumPy. The synthesis, place-and-route, simulation and
equivalence tools, their versions and which step each runs, are described
in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | operation, clocks, throughput, arithmetic, memories, floorplan, power, budgets |
| doc/interface.rst | ports, packets, settings, ordering, resets, partition ports |
| doc/integration.rst | hand-off views, pins, power and timing for chip integration |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| tb/README.rst | the testbench runs and what each checks |
| tests/cases/README.rst | the reference model's cases |
| runs/README.rst | the table of layout runs and their records |
