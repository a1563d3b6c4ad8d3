# ===========================================================================
# config.mk : layout settings of the subband partition
# ===========================================================================

PROJECT_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SUBBAND_SRAMS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME          = acq_subband
export DESIGN_NICKNAME      = acq_subband
export PLATFORM             = ihp-sg13g2
export FLOW_SCRIPTS         = $(PROJECT_ROOT)/flow/scripts
export VERILOG_FILES        = $(PROJECT_ROOT)/build/synth/acq_subband/acq_subband.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/acq_subband/flow.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(SUBBAND_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SUBBAND_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SUBBAND_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SUBBAND_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SUBBAND_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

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

export DIE_WIDTH              = 1497.0
export FLOORPLAN_UTILIZATION  = 52

# The top's TopMetal1 wires to the north row pass over this region, in
# the partition's own x. The ports sit under it, and no signal of the
# partition uses Metal5 there.
export SUBBAND_CORRIDOR       = 0.0 756.0
export MACRO_PLACE_HALO       = 10 10
export PRE_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/subband_floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS         = $(FLOW_SCRIPTS)/subband_pins.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_SCRIPTS)/subband_macros.tcl
export TAPCELL_TCL            = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL                = $(FLOW_SCRIPTS)/subband_pdn.tcl
export POST_PDN_TCL           = $(FLOW_SCRIPTS)/subband_corridor.tcl
export MAKE_TRACKS            = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_SCRIPTS)/routing_layers.tcl
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.64
export SCAN_CHAINS            = 4
export SCAN_NO_CHAIN_END      = *stage1*
export SRAM_CAPTURE_DEPTH     = 34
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
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_input.tcl
export CLOCK_INPUT_PORT       = core_clk
export CLOCK_INPUT_BUFFER     = sg13g2_buf_16
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export CLOCK_SLEW_REPAIR      = 0.20
export HOLD_SLACK_MARGIN      = 0.1

# ---------------------------------------------------------------------------
# Routing and finish
# ---------------------------------------------------------------------------

# Metal2 and Metal3 are derated less than at the top. The shared figures
# (0.65 and 0.50) left 345 tracks over the derated capacity, nearly all on
# Metal2 beside the 512x64, while Metal4 and Metal5 stayed a third full.
export ROUTE_ADJUST_Metal2    = 0.55
export ROUTE_ADJUST_Metal3    = 0.45
export SUBBAND_CORRIDOR_METAL3 = 0.15

# The hook repairs antennas with a ratio margin, in place of the stock
# repair, which is switched off by the empty iteration count.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/subband_port_diodes.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_SCRIPTS)/route_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export ANTENNA_RATIO_MARGIN         = 30

# Decap cells break the kit's rule M1.b, so the rows are filled with
# filler cells alone.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# The last repair runs on the routed design in the fill stage's place.
export POST_DENSITY_FILL_TCL  = $(FLOW_SCRIPTS)/eco.tcl
export ECO_SETUP_MARGIN       = 0.10

# The top's corridor wires over the south row couple to the partition's
# nets below, which no extraction of the partition holds. The stage sizes
# cells on the parasitics with the corridor coupling bound added, to a
# setup margin that also holds the rise of the capture clock which the
# coupling check takes off (0.22 ns on the release 1.1 layout, 0.31 ns
# on the full-rate grade's, whose multipliers run under the corridor).
# Fill then took another 0.32 ns from the longest multiply of release
# 2.2's first layout (bound +0.277 ns unfilled, -0.039 ns with fill), so
# the margin holds that too.
export ECO_CORRIDOR_MARGIN    = 0.70
export ECO_CORRIDOR_SCRIPT    = $(PROJECT_ROOT)/scripts/corridor_coupling.tcl
export ECO_CORRIDOR_FIELD     = $(PROJECT_ROOT)/scripts/corridor_field.table
# Hold keeps room for the coupling under the corridor too, which delays
# the capture clock by up to 0.09 ns at the fast corner. At a margin of
# 0.10 ns a bank's write data kept only 0.040 ns of the bound, so the
# margin is that rise and 0.05 ns more.
export ECO_HOLD_MARGIN        = 0.15
export ECO_MODES              = func shift
# The stock flow hides FILL_CELLS from the fill stage
export ECO_FILL_CELLS         = $(FILL_CELLS)
export ECO_CONSTRAINTS        = $(PROJECT_ROOT)/constraints/acq_subband
