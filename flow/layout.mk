# ===========================================================================
# layout.mk : layout flow targets of both levels
# ===========================================================================

LAYOUT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifeq ($(filter %/tools/pnr.mk tools/pnr.mk,$(MAKEFILE_LIST)),)
include $(LAYOUT_ROOT)/tools/pnr.mk
endif

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
LAYOUT_BUILD ?= $(LAYOUT_ROOT)/build/flow
LAYOUT_VIEWS ?= $(LAYOUT_ROOT)/build/views
LAYOUT_NETLIST_acq_subband ?= $(LAYOUT_ROOT)/build/synth/acq_subband/acq_subband.v
LAYOUT_NETLIST_acq_top     ?= $(LAYOUT_ROOT)/build/synth/acq_top/acq_top.v
LAYOUT_SDC_acq_subband     ?= $(LAYOUT_ROOT)/constraints/acq_subband/flow.sdc
LAYOUT_SDC_acq_top         ?= $(LAYOUT_ROOT)/constraints/acq_top/flow.sdc

# names the root Makefile reads
PLACE_SUBBAND      := place-subband
CHECK_FLOORPLAN    := check-floorplan-subband
SUBBAND_PLACED_ODB  = $(call layout_results,acq_subband)/3_place.odb
SUBBAND_PLACED_DEF  = $(call layout_results,acq_subband)/3_place.def

# work folder and results of one level
layout_work    = $(LAYOUT_BUILD)/$(1)
layout_results = $(call layout_work,$(1))/results/ihp-sg13g2/$(1)/base

# The stock flow runs with our netlist in place of its own synthesis.
# The netlist and SDC are copied in only when they change, and make is
# told not to rebuild them (-o), so each call resumes at the first stage
# whose inputs are newer than its database.
layout_make = $(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(call layout_work,$(1)) \
    SDC_FILE=$(LAYOUT_SDC_$(1)) FLOW_SDC=$(LAYOUT_SDC_$(1)) \
    CTS_ARGS="$(PNR_CTS_ARGS_$(1))" \
    PARTITION_VIEWS=$(LAYOUT_VIEWS) \
    NUM_CORES=$(NUM_CORES) \
    -o $(call layout_results,$(1))/1_2_yosys.v \
    -o $(call layout_results,$(1))/1_2_yosys.sdc

# Each entry is a stage database and the scripts it runs.
layout_hooks_acq_subband = \
    2_1_floorplan:subband_floorplan.tcl,scan_swap.tcl,scan_cells.tcl,subband_pins.tcl,tracks.tcl,routing_layers.tcl,timing.tcl \
    2_2_floorplan_macro:subband_macros.tcl \
    2_3_floorplan_tapcell:rows.tcl \
    2_4_floorplan_pdn:subband_pdn.tcl,subband_corridor.tcl \
    3_3_place_gp:sram_capture.tcl,scan_stitch.tcl \
    3_5_place_dp:spare_cells.tcl \
    4_1_cts:clock_input.tcl,gate_centroids.tcl,cts_repair.tcl,clock_slew_repair.tcl \
    5_1_grt:subband_port_diodes.tcl,route_antennas.tcl \
    6_1_fill:eco.tcl,eco_extract.tcl,eco_timing.tcl,corner_rules.py
layout_hooks_acq_top = \
    2_1_floorplan:top_floorplan.tcl,scan_swap.tcl,scan_cells.tcl,top_pins.tcl,tracks.tcl,top_routing_layers.tcl,timing.tcl \
    2_2_floorplan_macro:top_macros.tcl,top_regions.tcl,top_channels.tcl \
    2_3_floorplan_tapcell:rows.tcl \
    2_4_floorplan_pdn:top_partition_power.tcl \
    3_1_place_gp_skip_io:top_lane_clocks.tcl \
    3_3_place_gp:sram_capture.tcl,scan_stitch.tcl \
    3_5_place_dp:spare_cells.tcl \
    4_1_cts:gate_centroids.tcl,top_cts.tcl,cts_repair.tcl,clock_slew_repair.tcl \
    5_1_grt:top_antennas.tcl \
    6_1_fill:eco.tcl,eco_extract.tcl,eco_timing.tcl,corner_rules.py

# files besides the hooks that a level's ECO stage reads
layout_eco_inputs_acq_subband = $(LAYOUT_ROOT)/scripts/corridor_coupling.tcl $(LAYOUT_ROOT)/scripts/corridor_field.table

# A stage restarts when the content of its scripts changes, the tree
# when its options do, and the floorplan when the settings do (their
# comments and blank lines aside). The ECO
# margins count for the ECO stage alone, so that changing them does not
# redo the layout.
define layout_stale
	@results=$(call layout_results,$(1)); settings=$(LAYOUT_ROOT)/flow/$(1)/config.mk; \
	mkdir -p $$results; \
	for entry in $(layout_hooks_$(1)); do \
	    stage=$${entry%%:*}; \
	    sum=$$( { for script in $$(echo $${entry#*:} | tr , ' '); do \
	                  sha256sum < $(LAYOUT_ROOT)/flow/scripts/$$script; \
	              done; \
	              case $$stage in \
	                  2_1_floorplan) grep -v -e '^export ECO_' -e '^[[:space:]]*[#]' -e '^[[:space:]]*$$' $$settings ;; \
	                  4_1_cts)       echo '$(PNR_CTS_ARGS_$(1))' ;; \
	                  6_1_fill)      grep '^export ECO_' $$settings; cat $(layout_eco_inputs_$(1)) /dev/null ;; \
	              esac; } | sha256sum | cut -d' ' -f1 ); \
	    if [ -f $$results/$$stage.odb ] && [ "$$(cat $$results/$$stage.inputs 2>/dev/null)" != "$$sum" ]; then \
	        echo "layout: inputs of $$stage changed, $(1) restarts there"; \
	        rm -f $$results/$$stage.odb; \
	    fi; \
	    echo $$sum > $$results/$$stage.inputs; \
	done
endef

# netlist and SDC into the flow
$(call layout_results,acq_subband)/1_2_yosys.v: $(LAYOUT_NETLIST_acq_subband)
$(call layout_results,acq_top)/1_2_yosys.v: $(LAYOUT_NETLIST_acq_top)
$(call layout_results,acq_subband)/1_2_yosys.sdc: $(LAYOUT_SDC_acq_subband)
$(call layout_results,acq_top)/1_2_yosys.sdc: $(LAYOUT_SDC_acq_top)
$(foreach level,acq_subband acq_top,$(call layout_results,$(level))/1_2_yosys.v $(call layout_results,$(level))/1_2_yosys.sdc):
	mkdir -p $(dir $@)
	cp $< $@
	rm -f $(dir $@)1_synth.odb

.PHONY: floorplan-subband place-subband floorplan-top place-top
floorplan-subband: $(call layout_results,acq_subband)/1_2_yosys.v $(call layout_results,acq_subband)/1_2_yosys.sdc
	$(call layout_stale,acq_subband)
	$(call layout_make,acq_subband) floorplan

place-subband: $(call layout_results,acq_subband)/1_2_yosys.v $(call layout_results,acq_subband)/1_2_yosys.sdc
	$(call layout_stale,acq_subband)
	$(call layout_make,acq_subband) place
	$(call layout_export,acq_subband,3_place)

floorplan-top: $(call layout_results,acq_top)/1_2_yosys.v $(call layout_results,acq_top)/1_2_yosys.sdc \
               $(LAYOUT_VIEWS)/acq_subband.lef
	$(call layout_stale,acq_top)
	$(call layout_make,acq_top) floorplan

place-top: $(call layout_results,acq_top)/1_2_yosys.v $(call layout_results,acq_top)/1_2_yosys.sdc \
           $(LAYOUT_VIEWS)/acq_subband.lef
	$(call layout_stale,acq_top)
	$(call layout_make,acq_top) place
	$(call layout_export,acq_top,3_place)

# ---------------------------------------------------------------------------
# Placed design as DEF, and its floorplan check
# ---------------------------------------------------------------------------

LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
LAYOUT_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LAYOUT_LEFS_acq_subband = $(LAYOUT_LEFS) \
    $(LAYOUT_SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(LAYOUT_SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
LAYOUT_LEFS_acq_top = $(LAYOUT_LEFS) \
    $(LAYOUT_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $(LAYOUT_VIEWS)/acq_subband.lef
LAYOUT_SETTINGS_acq_subband ?= $(LAYOUT_ROOT)/flow/acq_subband/config.mk
LAYOUT_SETTINGS_acq_top     ?= $(LAYOUT_ROOT)/flow/acq_top/config.mk

# layout_export LEVEL,STAGE: the stage's database as DEF, if newer
define layout_export
	@odb=$(call layout_results,$(1))/$(2).odb; def=$(call layout_results,$(1))/$(2).def; \
	if [ $$odb -nt $$def ]; then \
	    EXPORT_ODB=$$odb EXPORT_DEF=$$def $(OPENROAD_EXE) -exit -no_init $(LAYOUT_ROOT)/flow/scripts/export_def.tcl > /dev/null && \
	    echo "layout: wrote $$def"; \
	fi
endef

define layout_check
	CHECK_LEVEL=$(1) CHECK_DEF=$(call layout_results,$(1))/3_place.def \
	CHECK_LEFS="$(LAYOUT_LEFS_$(1))" CHECK_SETTINGS=$(LAYOUT_SETTINGS_$(1)) \
	    openroad -exit -no_init $(LAYOUT_ROOT)/scripts/check_floorplan.tcl
endef

.PHONY: check-floorplan-subband check-floorplan-top
check-floorplan-subband:
	$(call layout_export,acq_subband,3_place)
	$(call layout_check,acq_subband)

check-floorplan-top:
	$(call layout_export,acq_top,3_place)
	$(call layout_check,acq_top)

# ---------------------------------------------------------------------------
# Partition views for the top, one corner a session
# ---------------------------------------------------------------------------

# The views come from the routed partition, each corner in a session of
# its own, so that no corner's clock-to-output leaks into another's view.
LAYOUT_VIEW_SOURCE  ?= 6_final
LAYOUT_VIEW_SDC     ?= $(LAYOUT_ROOT)/constraints/acq_subband/views.sdc
LAYOUT_VIEW_CORNERS ?= slow typ fast

# the top needs the partition's views; build them if they are missing
$(LAYOUT_VIEWS)/acq_subband.lef:
	$(MAKE) -f $(LAYOUT_ROOT)/flow/layout.mk views-subband

.PHONY: views-subband
views-subband: layout-subband
	for corner in $(LAYOUT_VIEW_CORNERS); do \
	    $(call layout_make,acq_subband) run CORNERS=$$corner \
	        RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/partition_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEW_SOURCE=$(LAYOUT_VIEW_SOURCE) VIEW_SDC=$(LAYOUT_VIEW_SDC) VIEW_DIR=$(LAYOUT_VIEWS) || exit 1; \
	done
	cp $(call layout_results,acq_subband)/$(LAYOUT_VIEW_SOURCE).gds $(LAYOUT_VIEWS)/acq_subband.gds
	cp $(call layout_results,acq_subband)/$(LAYOUT_VIEW_SOURCE).v $(LAYOUT_VIEWS)/acq_subband.v
	cp $(call layout_results,acq_subband)/$(LAYOUT_VIEW_SOURCE).def $(LAYOUT_VIEWS)/acq_subband.def

# ---------------------------------------------------------------------------
# Timing of a saved stage
# ---------------------------------------------------------------------------

LAYOUT_REPORT_STAGE ?= 3_place

.PHONY: timing-subband timing-top
timing-subband timing-top: timing-%:
	$(call layout_make,$(if $(filter subband,$*),acq_subband,acq_top)) run \
	    RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/timing_report.tcl \
	    RUN_LOG_NAME_STEM=timing_$(LAYOUT_REPORT_STAGE) REPORT_STAGE=$(LAYOUT_REPORT_STAGE)

# register and SRAM clock arrivals of a stage after the tree
LAYOUT_CLOCK_STAGE ?= 4_1_cts
LAYOUT_CLOCK_SDC   ?= 4_cts.sdc

.PHONY: clocks-subband clocks-top
clocks-subband clocks-top: clocks-%:
	$(call layout_make,$(if $(filter subband,$*),acq_subband,acq_top)) run \
	    RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clocks_$(LAYOUT_CLOCK_STAGE) \
	    REPORT_STAGE=$(LAYOUT_CLOCK_STAGE) REPORT_SDC=$(LAYOUT_CLOCK_SDC)

# clock arrivals at the top's registers, partitions, SRAMs and lanes
.PHONY: clock-arrivals-top
clock-arrivals-top:
	$(call layout_make,acq_top) run \
	    RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/top_clocks.tcl \
	    RUN_LOG_NAME_STEM=clocks_$(LAYOUT_REPORT_STAGE) REPORT_STAGE=$(LAYOUT_REPORT_STAGE)

# global route of the placed design, for its overflow
.PHONY: route-estimate-subband route-estimate-top
route-estimate-subband route-estimate-top: route-estimate-%:
	$(call layout_make,$(if $(filter subband,$*),acq_subband,acq_top)) run \
	    RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/route_estimate.tcl RUN_LOG_NAME_STEM=route_estimate

# the worst late paths by register, with their causes
LAYOUT_SLACK_MAX ?= 1.0

.PHONY: paths-subband paths-top
paths-subband paths-top: paths-%:
	$(call layout_make,$(if $(filter subband,$*),acq_subband,acq_top)) run \
	    RUN_SCRIPT=$(abspath $(PNR_PATHS_SCRIPT)) RUN_LOG_NAME_STEM=paths_$(LAYOUT_REPORT_STAGE) \
	    REPORT_STAGE=$(LAYOUT_REPORT_STAGE) REPORT_SLACK_MAX=$(LAYOUT_SLACK_MAX)

# ---------------------------------------------------------------------------
# Clock tree, routing and GDS (run on request)
# ---------------------------------------------------------------------------

# LAYOUT_STAGE stops the partition at an earlier stage (cts, grt, route).
LAYOUT_STAGE ?= finish

.PHONY: layout-subband layout-top
# Views of the placed partition, for the top's early checks in CI, which
# does not route the partition.
LAYOUT_PLACED_VIEWS ?= $(LAYOUT_ROOT)/build/views_placed

views-subband-placed: place-subband
	mkdir -p $(LAYOUT_PLACED_VIEWS)
	for corner in $(LAYOUT_VIEW_CORNERS); do \
	    $(call layout_make,acq_subband) run CORNERS=$$corner \
	        RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/partition_views.tcl RUN_LOG_NAME_STEM=views_placed_$$corner \
	        VIEW_SOURCE=3_place VIEW_SDC=$(LAYOUT_VIEW_SDC) VIEW_DIR=$(LAYOUT_PLACED_VIEWS) || exit 1; \
	done

layout-subband: place-subband
	$(call layout_make,acq_subband) $(LAYOUT_STAGE)
	$(if $(filter finish,$(LAYOUT_STAGE)),$(call layout_export,acq_subband,6_final))
	$(if $(filter finish,$(LAYOUT_STAGE)),$(call layout_fill,acq_subband))

layout-top: place-top
	$(call layout_make,acq_top) finish
	$(call layout_export,acq_top,6_final)
	$(call layout_fill,acq_top)

# ---------------------------------------------------------------------------
# Fill stage
# ---------------------------------------------------------------------------

# The fill goes into the merged GDS that the flow writes, on the kit's
# filler datatype of the level's top cell. The stage redraws it whenever
# the GDS or the fill's script and settings change; a GDS that already
# holds this fill is left alone, since the script drops the old fill first.
LAYOUT_PYTHON      ?= $(or $(PYTHON_EXE),python3)
LAYOUT_FILL_SCRIPT := $(LAYOUT_ROOT)/scripts/fill_draw.py
LAYOUT_FILL_SCRIPTS := $(LAYOUT_FILL_SCRIPT) $(LAYOUT_ROOT)/scripts/fill_keepouts.py
# Each 50 um tile is filled up to these densities (%) where the rules
# leave room. Metal2 and Metal3 carry most of the routing beside the clock
# trees' keep-outs, so they are filled further to hold every window of
# 800 um above 27%.
LAYOUT_FILL_TARGETS = --target Metal1=40 --target Metal2=50 --target Metal3=45 --target Metal4=40 \
                      --target Metal5=45 --target TopMetal1=40
# The top's wires and vias reach up to 0.99 um into a partition to its
# pins, so the partition's fill keeps 1.5 um from its outline on Metal1 to
# Metal5.
LAYOUT_FILL_ARGS_acq_subband = --corridor "$(SUBBAND_CORRIDOR_X)" --outline-space 1.5 $(LAYOUT_FILL_TARGETS)
LAYOUT_FILL_ARGS_acq_top     = --partition acq_subband $(LAYOUT_FILL_TARGETS)

# The clock nets keep fill further away than the rules ask, on their own
# layer and on the layers above and below, since fill on a clock tree
# moves the capture edge late, which costs hold, and the port budgets'
# reference with it. So do the nets that a level lists in fill_nets.txt,
# taken from the paths that missed timing with fill.
LAYOUT_FILL_CLOCK_SPACE    ?= 2.0
LAYOUT_FILL_CLOCK_ADJACENT ?= 1.0
LAYOUT_FILL_KEEPOUT_ARGS    = --clock --space $(LAYOUT_FILL_CLOCK_SPACE) --adjacent $(LAYOUT_FILL_CLOCK_ADJACENT) \
                              $(if $(wildcard $(LAYOUT_ROOT)/flow/$(1)/fill_nets.txt),--nets $(LAYOUT_ROOT)/flow/$(1)/fill_nets.txt)
SUBBAND_CORRIDOR_X := $(shell sed -n 's/^export[[:space:]]*SUBBAND_CORRIDOR[[:space:]]*[:?]*=//p' $(LAYOUT_ROOT)/flow/acq_subband/config.mk)

define layout_fill
	@results=$(call layout_results,$(1)); gds=$$results/6_final.gds; \
	inputs=$$( { cat $(LAYOUT_FILL_SCRIPTS) | sha256sum; sha256sum < $$results/6_final.def; \
	             echo '$(LAYOUT_FILL_ARGS_$(1)) $(call LAYOUT_FILL_KEEPOUT_ARGS,$(1))'; cat $(wildcard $(LAYOUT_ROOT)/flow/$(1)/fill_nets.txt) /dev/null; } | sha256sum | cut -c1-64); \
	if [ -f $$results/6_final.fill.stamp ] && \
	   [ "$$(cat $$results/6_final.fill.stamp)" = "$$inputs $$(sha256sum < $$gds | cut -c1-64)" ]; then \
	    echo "layout: fill of $(1) is up to date"; \
	else \
	    $(LAYOUT_PYTHON) $(LAYOUT_ROOT)/scripts/fill_keepouts.py $$results/6_final.def $$results/6_final.fill.keepouts \
	        $(call LAYOUT_FILL_KEEPOUT_ARGS,$(1)) > $$results/6_final.fill.log 2>&1 || { cat $$results/6_final.fill.log; exit 1; }; \
	    $(LAYOUT_PYTHON) $(LAYOUT_FILL_SCRIPT) $$gds $$results/6_final.fill.gds --top $(1) \
	        --rects $$results/6_final.fill.rects --report $$results/6_final.fill.txt $(LAYOUT_FILL_ARGS_$(1)) \
	        --keepouts $$results/6_final.fill.keepouts \
	        >> $$results/6_final.fill.log 2>&1 || { grep FAIL $$results/6_final.fill.log; tail -3 $$results/6_final.fill.log; exit 1; }; \
	    mv $$results/6_final.fill.gds $$gds; \
	    echo "$$inputs $$(sha256sum < $$gds | cut -c1-64)" > $$results/6_final.fill.stamp; \
	    tail -1 $$results/6_final.fill.txt; \
	fi
endef

# the top up to one stage of the stock flow: cts, grt or route
.PHONY: cts-top grt-top route-top
cts-top grt-top route-top: %-top: place-top
	$(call layout_make,acq_top) $*

# ---------------------------------------------------------------------------
# Pictures of the placed levels
# ---------------------------------------------------------------------------

LAYOUT_PICTURE_STAGE ?= 3_place

.PHONY: pictures
pictures:
	for level in acq_subband acq_top; do \
	    PICTURE_LEFS="$$(if [ $$level = acq_top ]; then echo "$(LAYOUT_LEFS_acq_top)"; else echo "$(LAYOUT_LEFS_acq_subband)"; fi)" \
	    PICTURE_DEF=$(LAYOUT_BUILD)/$$level/results/ihp-sg13g2/$$level/base/$(LAYOUT_PICTURE_STAGE).def \
	    PICTURE_FILE=$(LAYOUT_BUILD)/$$level.png PICTURE_RESOLUTION=$$(if [ $$level = acq_top ]; then echo 4.0; else echo 1.6; fi) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(LAYOUT_ROOT)/flow/scripts/picture.tcl > /dev/null || exit 1; \
	    echo "layout: wrote $(LAYOUT_BUILD)/$$level.png"; \
	done

# the routed top with every spare cluster, the partitions' included
.PHONY: spare-picture
spare-picture:
	python3 $(LAYOUT_ROOT)/scripts/spare_picture.py $(call layout_results,acq_top)/6_final.def \
	    --partition $(call layout_results,acq_subband)/6_final.def \
	    --lefs $(filter-out %tech.lef,$(LAYOUT_LEFS_acq_top) $(LAYOUT_LEFS_acq_subband)) \
	    --output $(LAYOUT_ROOT)/doc/images/acq_top_spares.svg

# ---------------------------------------------------------------------------
# Hand-off views of the top
# ---------------------------------------------------------------------------

include $(LAYOUT_ROOT)/flow/handoff.mk
