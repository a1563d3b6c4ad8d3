.. ===========================================================================
.. release_2_0.rst : release build of release 2.0
.. ===========================================================================

===========
release_2_0
===========

1 Build
=======

Release 2.0 was built once from a fresh clone of commit 99267ae with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--release`` (1,901 s),
which ended with 23 steps passed and 0 failed. The layouts of both
levels came out the same as those of cl_sub1 and cl_top6, apart from
the DEF headers. The partition's equivalence proof, which CI runs and
``make signoff`` does not, was run in the same clone afterwards (``make
eq-subband``, EQUIVALENT).

Before the build, the figures of runs/signoff.csv were recorded again on
the closed layouts. The top's power must be recorded after a whole
partition run on the same layout, because only then does the top count
each partition's power: a recording run without it wrote 17.75 mW, the
top's own cells and SRAMs, where the whole figure is 100.15 mW. The
partition's whole run (SIGNOFF PASS, 30 passed) was therefore made first
and the top's power recorded after it.

2 Release runs
==============

The release runs on that build gave the following verdicts.

==============  =======  =========================================================================
Configuration   Commit   Verdict
==============  =======  =========================================================================
acq_subband_fr  99267ae  SIGNOFF PASS acq_subband_fr: 30 passed; not applicable: frozen, rebuilt, levels, faults
acq_top_fr      99267ae  SIGNOFF PASS acq_top_fr: 31 passed; not applicable: frozen, rebuilt, faults
==============  =======  =========================================================================

Both report ``release: true`` and nothing not run. The rtl check of
each level leaves compare points on random cycles, 41 of 13,334 at the
top and 228 of 5,532 in the partition, all in multiplier products, with
no difference in 64 random runs of 20,000 cycles. ``make eq-top`` and
``make eq-subband`` prove the RTL equal to the synthesized netlists,
which the equiv check proves equal to the final ones.

3 Steps
=======

The steps of ``make signoff`` are given in ``runs/reports/rel20/make_signoff.txt``,
with the release runs' console output beside it. The figures of the
README's release section and of the integration notes come from this
build. The fill measurement (``make fill-measure``) ran on this build
afterwards, from commit 7bdf113, and wrote only into its own folder.
