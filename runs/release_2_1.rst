.. ===========================================================================
.. release_2_1.rst : release build of release 2.1
.. ===========================================================================

===========
release_2_1
===========

1 Build
=======

Release 2.1 was built once from a fresh clone of commit bd24610 with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--release`` (2,779 s),
which ended with 30 steps passed and 0 failed. The layouts of both levels came out the same as
those of the working build's last fill run (fill_closure_1), apart from
the DEF headers, and so did their fill shapes.

Three earlier builds were set aside. One of commit f2cb530 was stopped
after its read-back failed on the model's output arcs and its merged DRC
on fill at the partitions' south edges, and one of commit f800c85 after
the read-back's reference was found to come from another timer
(fill_closure_1). A first build of bd24610 ran to its end, but the
dying processes of the stopped one had written files into its sign-off
folder after it was cleared, so its top run refused that folder and the
steps after it failed. This build is a second, clean clone of bd24610.
Its layouts, fill and density figures equal that build's.

Before the build, the top's figures of runs/signoff.csv were recorded
again on the new top layout, after a whole partition run on the same
layout, so that the top counts each partition's power.

2 Release runs
==============

The release runs on that build gave the following verdicts.

==============  =======  =========================================================================
Configuration   Commit   Verdict
==============  =======  =========================================================================
acq_subband_fr  bd24610  SIGNOFF PASS acq_subband_fr: 30 passed; not applicable: frozen, rebuilt, levels, faults
acq_top_fr      bd24610  SIGNOFF PASS acq_top_fr: 31 passed; not applicable: frozen, rebuilt, faults
==============  =======  =========================================================================

Both ran on the filled GDS of both levels. Their DRC and LVS read the
fill, and the fill of either level caused no violation.

3 Steps
=======

The steps of ``make signoff`` are given in
``runs/reports/rel21/make_signoff.txt``, with the release runs' console
output and excerpts of the fill, density, timing with fill and read-back
reports beside it. The figures of the README's release section and of
the integration notes come from this build.
