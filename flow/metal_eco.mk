# ===========================================================================
# metal_eco.mk : metal-only ECO of a routed DEF
# ===========================================================================

METAL_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifeq ($(filter %/tools/pnr.mk tools/pnr.mk,$(MAKEFILE_LIST)),)
include $(METAL_ECO_ROOT)/tools/pnr.mk
endif

# the layout's folders, stream and fill settings
ifeq ($(filter %/flow/layout.mk flow/layout.mk,$(MAKEFILE_LIST)),)
include $(METAL_ECO_ROOT)/flow/layout.mk
endif
.DEFAULT_GOAL := metal-eco

FLOW_HOME ?= /opt/orfs/flow

# ---------------------------------------------------------------------------
# Inputs and settings
# ---------------------------------------------------------------------------

METAL_ECO_DEF          ?= $(METAL_ECO_ROOT)/build/flow/acq_top/results/ihp-sg13g2/acq_top/base/6_final.def
METAL_ECO_EDITS        ?=
METAL_ECO_LEFS         ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                          $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                          $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
                          $(METAL_ECO_ROOT)/build/views/acq_subband.lef
METAL_ECO_WORK         ?= $(METAL_ECO_ROOT)/build/metal_eco
METAL_ECO_THREADS      ?= 4
METAL_ECO_BOTTOM_LAYER ?= Metal2
METAL_ECO_TOP_LAYER    ?= Metal4
METAL_ECO_REROUTE      ?=

METAL_ECO_SCRIPTS = $(METAL_ECO_ROOT)/flow/scripts
METAL_ECO_PYTHON  = python3 $(METAL_ECO_SCRIPTS)/metal_eco.py
METAL_ECO_LOG     = $(METAL_ECO_WORK)/metal_eco.log

export METAL_ECO_THREADS METAL_ECO_BOTTOM_LAYER METAL_ECO_TOP_LAYER METAL_ECO_WORK
export METAL_ECO_LEFS := $(METAL_ECO_LEFS)

# metal_eco_step NAME,COMMAND: one step, its output and wall time in the log
define metal_eco_step
	@echo "metal-eco: $(1)"
	@echo "=== $(1)" >> $(METAL_ECO_LOG)
	@start=$$(date +%s); \
	{ $(2); } >> $(METAL_ECO_LOG) 2>&1 || { tail -20 $(METAL_ECO_LOG); echo "metal-eco: $(1) failed, see $(METAL_ECO_LOG)"; exit 1; }; \
	echo "=== $(1): $$(( $$(date +%s) - start )) s" >> $(METAL_ECO_LOG)
endef

# ---------------------------------------------------------------------------
# Edit, cut, hold, route, splice and check
# ---------------------------------------------------------------------------

.PHONY: metal-eco
metal-eco: $(METAL_ECO_WORK)/patched.def

$(METAL_ECO_WORK)/patched.def: $(METAL_ECO_DEF) $(METAL_ECO_EDITS) $(METAL_ECO_SCRIPTS)/metal_eco.py \
                               $(METAL_ECO_SCRIPTS)/metal_eco_edit.tcl $(METAL_ECO_SCRIPTS)/metal_eco_route.tcl
	@test -n "$(METAL_ECO_EDITS)" || { echo "metal-eco: METAL_ECO_EDITS names no edit list"; exit 1; }
	@rm -rf $(METAL_ECO_WORK) && mkdir -p $(METAL_ECO_WORK)
	@echo "input $(METAL_ECO_DEF)" > $(METAL_ECO_LOG)
	@echo "edits $(METAL_ECO_EDITS)" >> $(METAL_ECO_LOG)
	$(call metal_eco_step,edit,\
	    METAL_ECO_DEF=$(METAL_ECO_DEF) METAL_ECO_EDITS=$(METAL_ECO_EDITS) METAL_ECO_EDITED=$(METAL_ECO_WORK)/edited.def \
	    $(OPENROAD_EXE) -exit -no_init $(METAL_ECO_SCRIPTS)/metal_eco_edit.tcl)
	$(call metal_eco_step,cut,\
	    $(METAL_ECO_PYTHON) cut --input $(METAL_ECO_DEF) --edited $(METAL_ECO_WORK)/edited.def \
	        --edits $(METAL_ECO_EDITS) --work $(METAL_ECO_WORK) --lefs $(METAL_ECO_LEFS) \
	        --reroute $(METAL_ECO_REROUTE))
	$(call metal_eco_step,hold,\
	    $(METAL_ECO_PYTHON) hold --work $(METAL_ECO_WORK) --lefs $(METAL_ECO_LEFS))
	$(call metal_eco_step,route,\
	    METAL_ECO_SCRATCH=$(METAL_ECO_WORK)/scratch.def METAL_ECO_ROUTED=$(METAL_ECO_WORK)/routed.def \
	    $(OPENROAD_EXE) -exit -no_init $(METAL_ECO_SCRIPTS)/metal_eco_route.tcl)
	$(call metal_eco_step,splice,\
	    $(METAL_ECO_PYTHON) splice --work $(METAL_ECO_WORK) --routed $(METAL_ECO_WORK)/routed.def \
	        --output $(METAL_ECO_WORK)/spliced.def --lefs $(METAL_ECO_LEFS) --top-layer $(METAL_ECO_TOP_LAYER))
	$(call metal_eco_step,read back,\
	    METAL_ECO_DEF=$(METAL_ECO_WORK)/spliced.def METAL_ECO_EDITS=/dev/null METAL_ECO_EDITED=$(METAL_ECO_WORK)/readback.def \
	    $(OPENROAD_EXE) -exit -no_init $(METAL_ECO_SCRIPTS)/metal_eco_edit.tcl)
	$(call metal_eco_step,check,\
	    $(METAL_ECO_PYTHON) check --input $(METAL_ECO_DEF) --output $(METAL_ECO_WORK)/spliced.def \
	        --work $(METAL_ECO_WORK) --lefs $(METAL_ECO_LEFS) \
	        --readback $(METAL_ECO_WORK)/readback.def \
	        --drc $(METAL_ECO_WORK)/route_drc.rpt $(METAL_ECO_WORK)/check_drc.rpt)
	@mv $(METAL_ECO_WORK)/spliced.def $@
	@sed -n '/^Metal-only ECO/,$$p' $(METAL_ECO_LOG)

# ---------------------------------------------------------------------------
# Merged GDS with the base's fill
# ---------------------------------------------------------------------------

# The patched DEF is streamed as the flow streams the base, in a work
# folder of its own, and the merge holds no fill. The fill is taken from
# the base's GDS: every shape that now breaks its space to metal or to a
# keep-out is dropped, and only the tiles that lost shapes on Metal1 to
# Metal4 are filled again. Metal5 and TopMetal1 keep the base's fill
# because the change does not reach them. Keep-outs and settings are those
# of the base's fill stage, with the keep-outs taken from the patched DEF.
METAL_ECO_BASE_GDS    ?= $(call layout_results,acq_top)/6_final.gds
METAL_ECO_FILL_LAYERS ?= Metal1,Metal2,Metal3,Metal4
METAL_ECO_GDS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
METAL_ECO_STREAM       = $(METAL_ECO_WORK)/flow/results/ihp-sg13g2/acq_top/eco

# The results stand where the fill measurement looks for a level's
# layout, so that it reads the change as it reads a build.
METAL_ECO_SOURCE  = $(METAL_ECO_WORK)/source
METAL_ECO_RESULTS = $(METAL_ECO_SOURCE)/flow/acq_top/results/ihp-sg13g2/acq_top/base

$(METAL_ECO_STREAM)/6_final.gds: $(METAL_ECO_WORK)/patched.def
	@mkdir -p $(@D) $(METAL_ECO_WORK)/flow/logs/ihp-sg13g2/acq_top/eco
	cp $< $(@D)/6_final.def
	$(call layout_make,acq_top) WORK_HOME=$(METAL_ECO_WORK)/flow FLOW_VARIANT=eco do-gds \
	    > $(METAL_ECO_WORK)/gds.log 2>&1 || { tail -20 $(METAL_ECO_WORK)/gds.log; exit 1; }

$(METAL_ECO_RESULTS)/6_final.gds: $(METAL_ECO_STREAM)/6_final.gds $(METAL_ECO_BASE_GDS) \
                                  $(LAYOUT_ROOT)/scripts/fill_draw.py $(LAYOUT_ROOT)/scripts/fill_keepouts.py
	@mkdir -p $(@D)
	cp $(METAL_ECO_WORK)/patched.def $(@D)/6_final.def
	$(METAL_ECO_GDS_PYTHON) $(LAYOUT_ROOT)/scripts/fill_keepouts.py $(@D)/6_final.def $(@D)/6_final.fill.keepouts \
	    $(call LAYOUT_FILL_KEEPOUT_ARGS,acq_top) > $(@D)/6_final.fill.log 2>&1 || { cat $(@D)/6_final.fill.log; exit 1; }
	$(METAL_ECO_GDS_PYTHON) $(LAYOUT_ROOT)/scripts/fill_draw.py $< $(@D)/6_final.fill.gds --top acq_top \
	    --keep --fill-from $(METAL_ECO_BASE_GDS) --layers $(METAL_ECO_FILL_LAYERS) \
	    --rects $(@D)/6_final.fill.rects --report $(@D)/6_final.fill.txt $(LAYOUT_FILL_ARGS_acq_top) \
	    --keepouts $(@D)/6_final.fill.keepouts >> $(@D)/6_final.fill.log 2>&1 || { tail -3 $(@D)/6_final.fill.log; exit 1; }
	mv $(@D)/6_final.fill.gds $@
	@cat $(@D)/6_final.fill.txt

.PHONY: metal-eco-fill
metal-eco-fill: $(METAL_ECO_RESULTS)/6_final.gds

# ---------------------------------------------------------------------------
# Masks against the base
# ---------------------------------------------------------------------------

# Each filler datatype is counted with its metal. A change to any layer
# outside the list fails, fill included.
METAL_ECO_CHANGEABLE ?= Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4

.PHONY: metal-eco-masks
metal-eco-masks: $(METAL_ECO_RESULTS)/6_final.gds
	$(METAL_ECO_GDS_PYTHON) $(LAYOUT_ROOT)/scripts/mask_compare.py $(METAL_ECO_BASE_GDS) $< \
	    --top acq_top --partition acq_subband --changeable $(METAL_ECO_CHANGEABLE) --report $(METAL_ECO_WORK)/masks.txt

# ---------------------------------------------------------------------------
# Density and timing with fill
# ---------------------------------------------------------------------------

# The fill measurement reads the change through a build folder of links:
# the changed top, and the base's partition and views, which the change
# leaves as they are. Flat timing reads the hand-off constraints of
# METAL_ECO_HANDOFF, which is the base's until the change has its own.
# Every step runs even after one has failed (-k), so that a density miss
# still leaves the timing with fill to read.
METAL_ECO_HANDOFF ?= $(LAYOUT_ROOT)/build/handoff
METAL_ECO_MEASURE ?= fill-gds fill-check fill-density fill-extract fill-timing

.PHONY: metal-eco-measure
metal-eco-measure: $(METAL_ECO_RESULTS)/6_final.gds
	ln -sfn $(LAYOUT_BUILD)/acq_subband $(METAL_ECO_SOURCE)/flow/acq_subband
	ln -sfn $(LAYOUT_VIEWS) $(METAL_ECO_SOURCE)/views
	ln -sfn $(METAL_ECO_HANDOFF) $(METAL_ECO_SOURCE)/handoff
	$(MAKE) --no-print-directory -k -C $(LAYOUT_ROOT) $(METAL_ECO_MEASURE) \
	    FILL_SOURCE=$(METAL_ECO_SOURCE) FILL_WORK=$(METAL_ECO_WORK)/fill
