.. ===========================================================================
.. release_1_3.rst : release build of releases 1.3 and 1.3.1
.. ===========================================================================

===========
release_1_3
===========

1 Build
=======

Releases 1.3 and 1.3.1 were built once from a fresh clone of commit
7edf61c with an empty build folder by ``make signoff`` (66 minutes). The
layouts of both levels came out the same byte for byte as the trial
layouts of subband_route_6 and top_route_20, and ``make eco-base``
matched ``eco/release_1_3.sha256``, which was written from the trial
build. The ECO is recorded in eco_route_4.

The first ``make signoff`` ended with 17 of 30 steps passed. Its top
sign-off run found files in its folder that a build stopped a minute
earlier in the same folder had left, and stopped (``holds files that
signoff did not write``). The hand-off views, their read-back, the
broken-view test, the merged DRC, flat timing, clock skew, lane skew and
clock slew, which read that run, failed with it. Release 1.3.1's
hand-off step and flat timing failed on the open outputs of the spare
cells (619971b), and its whole sign-off run on its record (72a5ace). The
folder was cleared, the fixes were pulled into the clone, and each failed
step was run again in the same build folder, where every one passed, the
ECO's whole sign-off run among them (``make signoff-eco`` at d24b929:
SIGNOFF PASS, 32 passed).
While the ECO's release run was going, a second ``make signoff`` was
started and stopped within a minute; it had written the partition's
merged GDS again, with the same content and a new time stamp.

2 Release runs
==============

The release runs on that build gave the following verdicts.

=============  =======  ====================================================================
Configuration  Commit   Verdict
=============  =======  ====================================================================
acq_subband    7edf61c  SIGNOFF PASS acq_subband: 30 passed; not applicable: frozen, rebuilt, levels, faults
acq_top        7edf61c  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
acq_top_eco    72a5ace  SIGNOFF PASS acq_top_eco: 32 passed; not applicable: rebuilt, faults
=============  =======  ====================================================================

The figures of the release build are those of the README's target tables
and of the integration notes, and the reports are in ``runs/reports/``.
