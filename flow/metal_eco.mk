# ===========================================================================
# metal_eco.mk : metal-only ECO of a routed DEF
# ===========================================================================

METAL_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifeq ($(filter %/tools/pnr.mk tools/pnr.mk,$(MAKEFILE_LIST)),)
include $(METAL_ECO_ROOT)/tools/pnr.mk
endif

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
