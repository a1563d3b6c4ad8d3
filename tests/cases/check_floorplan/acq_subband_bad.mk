# ===========================================================================
# acq_subband_bad.mk : partition settings that break the floorplan targets
# ===========================================================================

# signals on TopMetal1, which the partition keeps for its grid
export MAX_ROUTING_LAYER      = TopMetal1

# three chains against the four of the specification
export SCAN_CHAINS            = 3

export CORNERS                = slow fast
export MACRO_PLACE_HALO       = 10 10
export SCAN_NO_CHAIN_END      = *stage1*
