.. ===========================================================================
.. eco_route_1.rst : first metal-only ECO, kept wiring routed again
.. ===========================================================================

===========
eco_route_1
===========

1 Run
=====

The first ECO ran on top_route_19. Its edits patched the 14 gate pins
nearest the two counters (6 spare gates) and read lane-active and START
from the nets at those pins. Every net that lost or gained a pin went to
the scratch session as regular wiring, with Metal2 to Metal4 as the
routing layers and every other net held as special wiring. The router
ended with violations, and the splice stopped::

    [WARNING DRT-9910] 1434 violations are left after 4 rounds; this layout does not close.
    metal_eco: ERROR: net net4500: the router moved kept wiring: Metal3 ( 2706280 250740 ) RECT ...

2 Cause
=======

net4500 carries lane-active across the band with 70 Metal5 segments. Above
the scratch session's top layer, its pieces on the lower layers looked
apart, and the router joined them again on Metal4 across the band, over
held wiring (1,330 shorts and 103 spacing faults). Of the 2,900 nets of the
top with wiring above Metal4, several carry lane-active or START.

With the detailed router reading up to TopMetal1 instead, 16 violations
were left, all supply shorts on Metal1 across the accumulator SRAMs::

    srcs: net:VSS inst:u_accumulator.g_bank\[0\].u_bank.u_macro
    bbox = (151.2000, 169.8800) - (567.8400, 170.3200) on Layer Metal1

They are in top_route_19's layout itself (top_route_20 fixes them). That
run's new wiring used Metal5 (``new wiring above Metal4: Metal5 ( 2784000
229320 ) ( * 230160 )``), which the splice rejects, so the router went
back to Metal4 as its top layer.

3 Fix
=====

A net with wiring above Metal4 may lose pins, and is then cut and held
like every other net, but gains none. The edits read lane-active and
START only from nets that carry them, through buffers and inverters, and
have no wiring above Metal4 (``metal_eco.py high`` lists the others).
