# ===========================================================================
# pnr.mk : place-and-route tool of the layout flow
# ===========================================================================

# laypnr takes OpenROAD's commands and runs the stock flow's scripts
export OPENROAD_EXE := $(shell command -v laypnr)

# the router's own list of late paths by register, for reading at a stage
PNR_PATHS_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))hooks/failing_paths.tcl

# Tree options of the router's own: CTS_ARGS replaces the flow's tree
# settings, so the cluster size is repeated. The partition's tree holds
# skew to half of the 0.6 ns that the top and partitions share.
# The partition's tree takes no buffer distance: with one of 100 um the
# router strung 22 to 30 levels from the port, for 2.6 to 3.1 ns of
# insertion, against 8 levels and 1.1 to 1.5 ns without.
PNR_CTS_ARGS_acq_subband := -sink_clustering_size 8 -max_skew 0.3
# The top's tree with release 2.2's 20 gates in the RTL came out at
# 0.268 ns built and 0.369 ns over its registers once routed, against the
# 0.35 ns aimed, so its bound is tighter.
PNR_CTS_ARGS_acq_top     := -sink_clustering_size 8 -max_skew 0.2

# The ECO stage repairs the routed design with the router's own rounds.
export PNR_ROUTED_REPAIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))hooks/routed_repair.tcl)
