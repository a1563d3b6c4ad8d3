.. ===========================================================================
.. release_2_2.rst : release build of release 2.2
.. ===========================================================================

===========
release_2_2
===========

1 Build
=======

Release 2.2 was built once from a fresh clone of commit afa68bd with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--release`` (3,822
s), which ended with 32 steps passed and 0 failed. It ran
beside two runs of CI and the working build's own checks, so its times
are longer than they would be alone.

The partition came out the same as the working build's third layout
(run record lp_closure_1), with equal sign-off figures. The top did not:
the working build had synthesized the top against the partition's
timing view of release 2.1's layout, and the release build synthesizes
it against the view of the partition that it has just routed. The top
then held 18,218 cells against 18,168, its sign-off setup was +0.343 ns
and hold +0.069 ns (working layout +0.341 and +0.091 ns) and its power
74.606 mW (74.629 mW), within the 2% of the figures recorded on the
working layout, so the record check passed. Its core_clk skew over all
levels is 0.317 ns with fill (working layout 0.391 ns).

2 Release runs
==============

The release runs on that build gave the following verdicts.

==============  =======  =========================================================================
Configuration   Commit   Verdict
==============  =======  =========================================================================
acq_subband_lp  afa68bd  SIGNOFF PASS acq_subband_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
acq_top_lp      afa68bd  SIGNOFF PASS acq_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
==============  =======  =========================================================================

Both ran on the filled GDS of both levels, with the power goals met:
15.514 mW a partition and 74.606 mW for the block.

3 Steps
=======

The steps of ``make signoff`` are given in
``runs/reports/rel22/make_signoff.txt``, with the release runs' console
output and excerpts of the fill, density, timing with fill, read-back and
power reports beside it. The figures of the README's release section and
of the integration notes come from this build.

4 CI
====

CI (``.ci/run``) on a clean clone of afa68bd with an empty HOME failed
two steps: the differential simulation read the partition checker's
summary lines after the schedule bench's verdict as a failed bench.
Commit 212df7f fixed the verdict's parsing, and CI on a clean clone of it
ended with 20 passed and 0 failed in 1,193 s. The fix changes nothing
that the release build makes.
