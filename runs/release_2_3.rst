.. ===========================================================================
.. release_2_3.rst : release build of release 2.3
.. ===========================================================================

===========
release_2_3
===========

1 Build
=======

Release 2.3 was built once from a fresh clone of commit 3dee898 with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--release`` (5,247
s), which ended with 31 steps passed and 0 failed. It ran beside a run of
CI and the working build's own checks, so its times are longer than they
would be alone. A first release build of the same RTL and layout, in a
clone that had no lock folder beside it, was stopped after the
partition's release run, whose lock check was then not applicable; the
build was started again where the lock is compared.

Both levels came out the same as the working build's (run record
mend_top_1): the partition as release 2.2's, and the top as the third
working layout, with equal sign-off figures (18,204 cells, setup +0.475
ns, hold +0.077 ns, 74.78 mW), so the record check passed.

2 Release runs
==============

The release runs on that build gave the following verdicts.

==============  =======  =========================================================================
Configuration   Commit   Verdict
==============  =======  =========================================================================
acq_subband_lp  3dee898  SIGNOFF PASS acq_subband_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
acq_top_lp      3dee898  SIGNOFF PASS acq_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
==============  =======  =========================================================================

3 Figures against release 2.2
=============================

The figures that the new top changed are given in the following table,
from the release runs and the project's checks of both release builds.

=========================================  ================  ================
Figure                                     Release 2.2       Release 2.3
=========================================  ================  ================
top cells (sign-off count)                 18,218            18,204
top setup / hold, sign-off (ns)            +0.343 / +0.069   +0.475 / +0.077
top setup / hold with fill (ns)            +0.236 / +0.067   +0.375 / +0.075
flat setup / hold with fill (ns)           +0.235 / +0.067   +0.374 / +0.076
block power, typical corner (mW)           74.606            74.780
top's own power (mW)                       12.548            12.722
core_clk skew, unfilled / with fill (ns)   0.364 / 0.317     0.430 / 0.421
core_clk insertion with fill (ns)          2.524             2.534
top clock-path transition with fill (ns)   0.224             0.260
lane skew with fill, slow (ns)             0.433             0.477
forwarded insertion with fill (ns)         0.861             0.825
top static IR drop                         0.165%            0.174%
least Metal2 slid window                   25.49%            25.18%
read-back, timing with fill / model (ps)   8.9 / 4.2         2.4 / 4.9
=========================================  ================  ================

The skew over all levels is the spread of the top's own registers
(2.076 to 2.506 ns late at the slow corner), as in release 2.2, whose
top spread over 0.291 to 0.400 ns between layouts of the same settings.
It meets the 0.6 ns limit and misses the 0.35 ns aim, with fill too. The
top's clock-path transition of 0.260 ns at ``clkbuf_leaf_0__00382_``
meets the 0.30 ns limit and misses the 0.25 ns aim. Neither was worked
on in this release, whose layout is the first one that routed and timed
the mended RTL. Metal2 is under the 27% aim in 25 slid windows (23 in
release 2.2), and its global density of 31.46% is under the deck's 35%,
a rule of the chip's average, as before.

4 CI
====

CI (``.ci/run``, a fresh clone of 3dee898, empty HOME) ended with 19
passed and 0 failed in 1,662 s, beside this build. On 379913a it had
failed diff-sim and diff-sim-broken, which 3dee898 mends. On 8af7c62, whose
later commits add documents only, it ended with 19 passed and 0 failed
in 1,689 s, of which the bench step took 934 s.

5 Excerpts
==========

``runs/reports/rel23`` holds the console lines of the build's steps and
both release runs, the timing with fill, the density windows, the
read-back, the power tables, the clock skew, the scan flush of both
levels, the tracking latency and CI's step lines, with paths relative to
the project or the build folder.
