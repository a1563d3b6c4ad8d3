.. ===========================================================================
.. README.rst : table of layout runs
.. ===========================================================================

===================
Moissanite-ACQ runs
===================

1 Runs
======

Every layout run that decided something is listed in the following table,
failed ones too. Slacks are in ns at the slow corner for setup and at the
fast corner for hold, with 5% derate and the SDC's uncertainty, from
placement estimates of the wires. Hold before the clock tree is built
reads the ideal clock and is not repaired yet. Overflow is the global
router's excess over the derated capacity of the layers (tracks, gcell
edges), taken from a trial global route of the placed design. DRC is
counted only after detailed routing. Area is the placed cell area
without macros.

=====================  ==========  ======  =====  ======  ==========  ===  ==========
Run                    Stage       WNS     TNS    Hold    Overflow    DRC  Area (um2)
=====================  ==========  ======  =====  ======  ==========  ===  ==========
subband_place_1        placement   +0.802  0      -0.646  579 / 279   ..   231,216
subband_place_2        placement   +0.659  0      -0.619  681 / 307   ..   230,855
subband_place_3        placement   +1.054  0      -0.609  477 / 214   ..   240,723
subband_place_4        placement   +0.911  0      -0.617  57 / 57     ..   239,464
top_place_preview_1    placement   +0.204  0      -0.383  ..          ..   ..
top_place_preview_2    placement   +0.604  0      -0.132  539 / 436   ..   ..
top_place_1            placement   +0.279  0      -0.093  468 / 375   ..   ..
top_place_2            placement   +0.418  0      -0.147  404 / 311   ..   ..
top_place_3            placement   +0.550  0      +0.002  776 / 609   ..   ..
=====================  ==========  ======  =====  ======  ==========  ===  ==========

Each run has a record of its name in this folder. The two preview runs
of the top share ``top_place_preview.rst``, and top_place_2 and
top_place_3 are recorded with top_place_1 and subband_place_4. The preview runs used a
top netlist synthesized in a build folder of their own, before the top's
netlist was delivered.
