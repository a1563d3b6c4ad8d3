# ===========================================================================
# config.mk : layout settings of the top level
# ===========================================================================

PROJECT_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM        = RM_IHPSG13_1P_512x32_c2_bm_bist
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/views

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME          = acq_top
export DESIGN_NICKNAME      = acq_top
export PLATFORM             = ihp-sg13g2
export FLOW_SCRIPTS         = $(PROJECT_ROOT)/flow/scripts
export VERILOG_FILES        = $(PROJECT_ROOT)/build/synth/acq_top/acq_top.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/acq_top/flow.sdc
export PARTITION_CELL       = acq_subband

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(PARTITION_VIEWS)/acq_subband.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(TOP_SRAM).gds $(PARTITION_VIEWS)/acq_subband.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/acq_subband_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/acq_subband_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/acq_subband_typ.lib

# The kit's own cell library release, which synthesis and sign-off read,
# in place of the platform's older copy
KIT_CELLS                   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES       = $(KIT_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES       = $(KIT_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES        = $(KIT_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

export CORNERS                = slow fast
export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/timing.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export FLOORPLAN_UTILIZATION  = 50
export PARTITION_CHANNEL      = 15
export PARTITION_ROW_CHANNEL  = 15.12

# the partition's corridor, over which the top reaches the north row
export SUBBAND_CORRIDOR      := $(shell sed -n 's/^export SUBBAND_CORRIDOR *= *//p' $(PROJECT_ROOT)/flow/acq_subband/config.mk)

# The SRAM pairs stand below P0 and P3, so that the band's whole height
# is left at the middle, where the partitions' buses meet. Pairs 120 um
# apart overflowed global routing above them.
export STITCH_GAP             = 1000
export MACRO_PLACE_HALO       = 10 10
export PRE_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS         = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL   = $(FLOW_SCRIPTS)/top_regions.tcl
export TAPCELL_TCL            = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL                = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL           = $(FLOW_SCRIPTS)/top_partition_power.tcl
export MAKE_TRACKS            = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_SCRIPTS)/top_routing_layers.tcl
export TOP_METAL3_ADJUSTMENT  = 0.30
export TOP_METAL5_ADJUSTMENT  = 0.05
export TOP_METAL6_ADJUSTMENT  = 0.0
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = TopMetal1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export SCAN_CHAINS            = 8
export SCAN_NO_CHAIN_END      = *stage1*
export SRAM_CAPTURE_DEPTH     = 34
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_lane_clocks.tcl
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/sram_capture.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Spare clusters on a triangular grid over the rows, so that every row
# location lies within SPARE_REACH um of one. They are fixed before the
# detailed placement, which legalizes the rest around them.
export SPARE_SPACING          = 170
export SPARE_REACH            = 100
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/spare_cells.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/gate_centroids.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_cts.tcl
export CLOCK_SLEW_REPAIR      = 0.20
export CLOCK_ESTIMATE_LAYER   = Metal4
# An SRAM clock pin leads the flops that capture its read data by 0.1 ns
# on the estimates, which left 0.03 ns at the fast corner after routing
# at half that lead.
export SRAM_CLOCK_LEAD        = 0.10
export LANE_CAPTURE_BUFFER    = sg13g2_buf_8
export PARTITION_CLOCK_BUFFER = sg13g2_buf_16
export PARTITION_CLOCK_STEP   = 0.06
export SCAN_PORT_BUFFER       = sg13g2_buf_2
export SCAN_PORT_DELAY        = sg13g2_dlygate4sd3_1
export SCAN_STEP_DELAY        = sg13g2_dlygate4sd3_1
export SCAN_CLOCK_BUFFER      = sg13g2_buf_8
export SCAN_CLOCK_REACH       = 400
# Routed clock slews came out up to 0.03 ns above the placement's
# estimates, and every clock pin is held to 0.25 ns.
export CLOCK_SLEW_TARGET      = 0.20
export HOLD_SLACK_MARGIN      = 0.1

# ---------------------------------------------------------------------------
# Routing and finish
# ---------------------------------------------------------------------------

export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/top_antennas.tcl

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# The last repair runs on the routed design in the fill stage's place.
export POST_DENSITY_FILL_TCL  = $(FLOW_SCRIPTS)/eco.tcl
export ECO_SETUP_MARGIN       = 0.10
export ECO_HOLD_MARGIN        = 0.05
export ECO_MODES              = func shift
# The stock flow hides FILL_CELLS from the fill stage
export ECO_FILL_CELLS         = $(FILL_CELLS)
export ECO_CONSTRAINTS        = $(PROJECT_ROOT)/constraints/acq_top
