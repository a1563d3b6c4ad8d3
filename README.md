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

The picture is the routed top of run top_route_8, drawn by `make pictures
LAYOUT_PICTURE_STAGE=6_final`.

## Status

The partition `acq_subband` is signed off: its whole sign-off run gives
SIGNOFF PASS (run subband_route_2). The top `acq_top` is routed to GDS with
no router or DRC violation, and every sign-off group run on it separately
passed (run top_route_8), but its whole run is not yet recorded as a pass,
so **the design is not signed off**. The open items stand in
`signoff/pending`, and the closing figures of the top are in
`runs/top_route_8.rst`.

The RTL is frozen at commit f8dc5c7 (later commits change tests, scripts
and documents only). At that commit the partition has 13,812 cells and
199,094 um2 of logic after synthesis, and the top 18,375 cells. The
outline is 3,613.92 x 1,311.66 um (4.74 mm2), with partitions of
892.20 x 1,013.04 um.

## Targets and results

The targets of the requirements are given against the measured results in
the following table. Each figure names the run that made it; the runs are
recorded in `runs/`.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| core_clk, slow corner, setup | 8.5747 ns, 5% OCV, 250 ps | +0.571 ns partition, +0.189 ns top | subband_route_2, top_route_8 | met |
| Hold, slow and fast | >= 0, 50 ps | +0.071 ns partition, +0.060 ns top | subband_route_2, top_route_8 | met |
| Mode shift, setup and hold | 25 MHz | +7.694 / +0.060 ns top | top_route_8 | met |
| Hypothesis interval (hyp_cycles) | <= 22,000 cycles | 18,724 | bench, workload run | met |
| core_clk skew over all levels | <= 0.6 ns | 0.32 ns (slow) | top_route_8 | met |
| core_clk insertion over all levels | <= 5.1 ns | 2.39 ns (slow) | top_route_8 | met |
| Lane data to clock at capture flops | within 0.8 ns | 0.4 ns (slow) | top_route_8 | met |
| Forwarded-clock insertion | 1.5 ns | 0.59 to 0.63 ns (slow) | top_route_8 | within |
| Tracking latency from FIFO read | exactly 4 cycles | 4, at 8 phases of each lane clock, with and without jitter | make track-latency | met |
| Static IR drop | 2.0% partition, 1.0% top | 0.11% and 0.11% | subband_route_2, top_route_8 | met |
| Start utilization | 52% partition, 50% top | 51.7% and 49.2% at the floorplan | subband_route_2, top_route_8 | met |
| Channels between instances | <= 40 um | 15 um | top_route_8 | met |
| Outline | about 2 : 1 | 2.76 : 1 | top_route_8 | open |
| Cells | about 15,000 and 14,000 | 13,812 and 18,375 | synthesis at f8dc5c7 | see below |
| Routing layers | Metal5 partition, TopMetal1 top | as required | subband_route_2, top_route_8 | met |

The outline is open because four partitions in a row at 52% utilization
are 1,013 um tall, and a ratio of 2 would need them 1,807 um tall at about
30% utilization. The top is 1.31 times its planned cell count with the
sizing parameter `BFLY_CYCLES` at 2, the baseline (the parameter sizes
only the partition). Most of the excess is the analysis bank's 32-sample
history and its shared multipliers (about 5,700 cells) and the peak
finder and accumulator pipelines. Nothing was padded or cut.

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
levels and the lane skew report). `make cases` regenerates the reference
model's test cases and `make cells` prints the cell counts.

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
