.. ===========================================================================
.. top_route_12.rst : buffers behind the top's clock ports
.. ===========================================================================

============
top_route_12
============

1 Lane clocks
=============

top_route_12 routed the top against the partition's views with port
diodes (subband_route_4) and reached GDS with no router or antenna
violation. A sign-off run of the slack and electrical groups then
failed on the lane clock ports::

    FAIL  electrical   18 of 19 items passed, 62 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: l1_fclk, l5_fclk

The tree builder had made six copies of gates in the clock network. The
log gives only their number. They were the two lane clock muxes, each
cloned three times to meet the clock-path transition limit, which left
each lane clock port driving four cells with no buffer between.
``flow/scripts/top_regions.tcl`` now marks the clock muxes of
``u_clock_reset`` dont_touch, so that the tree's buffers below the mux
serve instead. top_route_13 made no copies.

2 Scan clock
============

In top_route_13 the same check failed on the scan clock alone::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

scan_clk is no clock of the flow's constraints, so no tree reaches the
clock muxes, and the port drove all three of them across the band.
``flow/scripts/top_cts.tcl`` now places a buffer at the port, one beside
each group of muxes and repeaters between them.

3 Marks
=======

The first two runs of top_route_14 stopped at the tree while the scan
clock was buffered::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'u_clock_reset.u_core_clock_mux.u_cell/A1': u_clock_reset.u_core_clock_mux.u_cell is under dont_touch
    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'scan_clock_08019/A': scan_clock_08019 is under dont_touch

The first is the mark set on the muxes in top_route_13. From the log,
the second is a buffer of the new chain that was marked before the
repeater ahead of it went in. The script now clears the muxes' marks
while the scan clock is buffered, sets them again afterwards and marks
the chain once it is complete. The third run finished::

    top clocks: 7 buffers on scan_clk

4 Result
========

The figures of the three runs are given in the following table. The
ECO figures are on the flow's constraints, and the sign-off figures come
from runs of sign-off's slack and electrical groups alone.

==============================  ================  ============  ============
Figure                          top_route_12      top_route_13  top_route_14
==============================  ================  ============  ============
Copies of clock gates           6                 none          none
Ports without a buffer          l1_fclk, l5_fclk  scan_clk      none
Overflow (tracks / edges)       19 / 17           34 / 34       16 / 16
Router violations               0                 0             0
ECO setup (ns)                  +0.151            +0.633        +0.343
ECO hold (ns)                   +0.089            +0.082        +0.070
Sign-off setup (ns)             +0.475            +0.630        +0.505
Sign-off hold (ns)              +0.050            +0.035        +0.070
==============================  ================  ============  ============

In top_route_12 the ECO stage found setup at -0.036 ns on the flow's
constraints and resized two cells to +0.151 ns.

5 Unchecked
===========

These runs were signed off on slack and electrical alone. The whole
sign-off of top_route_14, which failed on placement, is recorded with
top_route_15.
