.. ===========================================================================
.. eco_route_4.rst : release 1.3.1, the ECO in the release build
.. ===========================================================================

===========
eco_route_4
===========

1 Run
=====

``make signoff`` in the release build (a fresh clone of 7edf61c with an
empty build folder) rebuilt release 1.3, compared it with the recorded
checksums and ran the ECO::

    eco-base: PASS, the build matches release 1.3's checksums
    eco: shut in, left unpatched: rebuffer4505/A
    metal_eco: PASS

The first round patched one buffer input for the L1 counter, which the
router found shut in, and the second patched the three pins below it.
The edit list, the spare cells and the patched DEF are the same byte for
byte as those of eco_route_3's last layout. The ECO's log lists 11 spare
cells (two AND2, the inverse of L5's AND2 for the pins that see it
inverted, and four repeater inverters a lane) and 25 nets touched
(``runs/reports/eco_edits.txt``).

2 Results
=========

The ECO's own check and sign-off read the following.

========================================  ====================================
Figure                                    Release build
========================================  ====================================
Cells added, removed, moved, resized      0, 0, 0, 0
Nets rerouted                             25
Via4, Metal5, TopVia1, TopMetal1          unchanged (sign-off and own check)
New wiring                                Metal1 to Metal4, 0 router violations
Setup, hold (sign-off)                    +0.666 ns, +0.085 ns
Flat timing, setup and hold               +0.672 ns, +0.073 ns
Lane skew, worst (slow)                   0.388 ns of 0.8 ns
Changed masks                             Metal1 to Metal4, Via1 to Via3
Release run                               SIGNOFF PASS, 32 passed
========================================  ====================================

The whole run of ``make signoff`` failed on its record, because the
bench's figures of release 1.3.1 had not been recorded. They were recorded
(72a5ace), and the release run then passed all 32 checks, as did the
whole run when ``make signoff-eco`` was run again in the same build. The hand-off
step failed on the spare cells' open outputs, which the read-back took for
drivers without parasitics under OpenSTA (fixed in 619971b), and passed
when run again. Release 1.3.1's abstract keeps release 1.3's 137 pins and
size, and its blockages follow the new wiring (15,332 shapes against
5,581); a LEF equal to release 1.3's was not reached.
