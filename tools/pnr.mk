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
PNR_CTS_ARGS_acq_subband := -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -max_skew 0.3 -repair_clock_nets
PNR_CTS_ARGS_acq_top     := -sink_clustering_size 8 -max_skew 0.3
