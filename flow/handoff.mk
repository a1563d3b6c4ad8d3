# ===========================================================================
# handoff.mk : hand-off views of the top and their read-back
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The views come from the routed databases of both levels and from the
# timing with fill. The late paths read the setup bound of the fill, and
# the early ones sign-off's unfilled parasitics, so the top's sign-off run
# and the fill's extraction must come first.
HANDOFF_STAGE        ?= 6_final
HANDOFF_TOP_DB       ?= $(call layout_results,acq_top)/$(HANDOFF_STAGE).odb
HANDOFF_TOP_GDS      ?= $(call layout_results,acq_top)/$(HANDOFF_STAGE).gds
HANDOFF_SUBBAND_DB   ?= $(call layout_results,acq_subband)/$(HANDOFF_STAGE).odb
HANDOFF_SIGNOFF      ?= $(LAYOUT_ROOT)/build/signoff/acq_top_lp
HANDOFF_FILL         ?= $(LAYOUT_ROOT)/build/fill
HANDOFF_SPEF         ?= $(HANDOFF_FILL)/parasitics/bound/acq_top
HANDOFF_SUBBAND_SPEF ?= $(HANDOFF_FILL)/parasitics/bound/acq_subband
HANDOFF_SPEF_MIN         ?= $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_SUBBAND_SPEF_MIN ?= $(LAYOUT_ROOT)/build/signoff/acq_subband_lp/parasitics

# port slacks of the timing with fill, which the read-back holds the views
# to, and against which sign-off's unfilled slacks are shown
HANDOFF_REFERENCE    ?= $(HANDOFF_FILL)/timing/slacks

# outputs, and the logs and read-back beside them
LAYOUT_HANDOFF ?= $(LAYOUT_ROOT)/build/handoff
HANDOFF_WORK   ?= $(LAYOUT_HANDOFF)_work

# The run's name and the commit go into the SDC comments and the README.
HANDOFF_RUN    ?= the routed top
HANDOFF_COMMIT ?= $(shell git -C $(LAYOUT_ROOT) describe --always --dirty 2>/dev/null)
HANDOFF_ORIGIN  = $(HANDOFF_RUN), commit $(HANDOFF_COMMIT)

# ---------------------------------------------------------------------------
# Kit, corners and modes
# ---------------------------------------------------------------------------

# The kit's own cell library release, not the flow platform's copy
HANDOFF_KIT      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_CELLS    ?= $(HANDOFF_KIT)/sg13g2_stdcell/lib
HANDOFF_SRAMS    ?= $(HANDOFF_KIT)/sg13g2_sram/lib
HANDOFF_TECH_LEF ?= $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_MACROS         := RM_IHPSG13_1P_512x32_c2_bm_bist
HANDOFF_SUBBAND_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

HANDOFF_CORNERS ?= slow typ fast
HANDOFF_VIEWS   ?= func:slow func:typ func:fast shift:slow shift:fast

# The kit characterizes its SRAMs at -55 C only, beside cells at -40 C.
handoff_pvt_slow  := slow_1p08V_125C
handoff_pvt_typ   := typ_1p20V_25C
handoff_pvt_fast  := fast_1p32V_m40C
handoff_sram_slow := slow_1p08V_125C
handoff_sram_typ  := typ_1p20V_25C
handoff_sram_fast := fast_1p32V_m55C

# handoff_liberty CORNER,FOLDER: cells, SRAMs and the partition's view
handoff_liberty = $(HANDOFF_CELLS)/sg13g2_stdcell_$(handoff_pvt_$(1)).lib \
    $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAMS)/$(macro)_$(handoff_sram_$(1)).lib) \
    $(2)/acq_subband_$(1).lib

handoff_mode   = $(word 1,$(subst :, ,$(1)))
handoff_corner = $(word 2,$(subst :, ,$(1)))

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

# Port delays and slacks are taken in OpenSTA, the timer that sign-off
# runs. On the same netlist and parasitics the router's timer read the
# mean clock arrival 5 ps and the reset bounds 4.6 ns away from sign-off.
HANDOFF_THREADS ?= 4
HANDOFF_STA     ?= sta -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_ROUTER  ?= $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_READER  ?= openroad -exit -no_init
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# handoff_sdc VIEW: the stand-alone SDC of one mode and corner, measured
# on the hand-off netlist and parasitics
define handoff_sdc
	HANDOFF_MODE=$(call handoff_mode,$(1)) HANDOFF_CORNER=$(call handoff_corner,$(1)) \
	HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$(1)),$(LAYOUT_HANDOFF))" \
	HANDOFF_NETLISTS=$(LAYOUT_HANDOFF)/acq_top.v HANDOFF_TOP=acq_top \
	HANDOFF_SPEF=$(LAYOUT_HANDOFF)/acq_top_$(call handoff_corner,$(1)).spef \
	HANDOFF_SPEF_MIN=$(LAYOUT_HANDOFF)/acq_top_$(call handoff_corner,$(1)).min.spef \
	HANDOFF_CONSTRAINTS=$(LAYOUT_ROOT)/constraints/acq_top/$(call handoff_mode,$(1)).sdc \
	HANDOFF_SDC=$(LAYOUT_HANDOFF)/acq_top.$(call handoff_mode,$(1)).$(call handoff_corner,$(1)).sdc \
	HANDOFF_ORIGIN="$(HANDOFF_ORIGIN)" \
	    $(HANDOFF_STA) $(LAYOUT_ROOT)/scripts/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc_$(subst :,_,$(1)).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/sdc_$(subst :,_,$(1)).log; exit 1; }
	grep '^reference' $(HANDOFF_WORK)/sdc_$(subst :,_,$(1)).log

endef

# handoff_model VIEW: the timing model of one mode and corner. The model
# is the router's, which OpenSTA reads within 10 ps of the netlist at the
# ports. OpenSTA's own model left the derates out, 0.25 ns at the most.
define handoff_model
	HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$(1)),$(LAYOUT_HANDOFF))" \
	HANDOFF_NETLISTS=$(LAYOUT_HANDOFF)/acq_top.v HANDOFF_TOP=acq_top \
	HANDOFF_SPEF=$(LAYOUT_HANDOFF)/acq_top_$(call handoff_corner,$(1)).spef \
	HANDOFF_SPEF_MIN=$(LAYOUT_HANDOFF)/acq_top_$(call handoff_corner,$(1)).min.spef \
	HANDOFF_SDC=$(LAYOUT_HANDOFF)/acq_top.$(call handoff_mode,$(1)).$(call handoff_corner,$(1)).sdc \
	HANDOFF_LIBRARY=acq_top_$(subst :,_,$(1)) \
	HANDOFF_MODEL=$(LAYOUT_HANDOFF)/acq_top_$(subst :,_,$(1)).lib \
	    $(HANDOFF_ROUTER) $(LAYOUT_ROOT)/scripts/handoff_model.tcl \
	    > $(HANDOFF_WORK)/model_$(subst :,_,$(1)).log 2>&1 \
	    || { grep -E '^(FAIL|Error|\[ERROR)' $(HANDOFF_WORK)/model_$(subst :,_,$(1)).log; exit 1; }
	test -s $(LAYOUT_HANDOFF)/acq_top_$(subst :,_,$(1)).lib

endef

# The router's model writer leaves part of the derates out of the hold
# tables at the input ports and has no setting for it. Netlist and model
# are timed with the SDC's own drives and with each of these ramps (ns) on
# every input, because the chip drives the ports with its own cells.
HANDOFF_HOLD_RAMPS ?= 0.02 0.3

# handoff_hold_timing VIEW,NAME: port and hold slacks of the model
define handoff_hold_timing
	HANDOFF_LIBERTY="$(HANDOFF_CELLS)/sg13g2_stdcell_$(handoff_pvt_$(call handoff_corner,$(1))).lib $(LAYOUT_HANDOFF)/acq_top_$(subst :,_,$(1)).lib" \
	HANDOFF_MODEL_PORTS=$(LAYOUT_HANDOFF)/acq_top.v HANDOFF_TOP=acq_top \
	HANDOFF_SDC=$(LAYOUT_HANDOFF)/acq_top.$(call handoff_mode,$(1)).$(call handoff_corner,$(1)).sdc \
	HANDOFF_SLACKS=$(HANDOFF_WORK)/hold_$(2)_$(subst :,_,$(1)).slacks HANDOFF_HOLD_RAMPS="$(HANDOFF_HOLD_RAMPS)" \
	    $(HANDOFF_STA) $(LAYOUT_ROOT)/scripts/handoff_timing.tcl >> $(HANDOFF_WORK)/hold_$(subst :,_,$(1)).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/hold_$(subst :,_,$(1)).log; exit 1; }
endef

# handoff_hold VIEW: the model's hold tables at the input ports raised to
# the netlist's hold arc by arc, and the raised model timed again
define handoff_hold
	HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$(1)),$(LAYOUT_HANDOFF))" \
	HANDOFF_NETLISTS=$(LAYOUT_HANDOFF)/acq_top.v HANDOFF_TOP=acq_top \
	HANDOFF_SPEF=$(LAYOUT_HANDOFF)/acq_top_$(call handoff_corner,$(1)).spef \
	HANDOFF_SPEF_MIN=$(LAYOUT_HANDOFF)/acq_top_$(call handoff_corner,$(1)).min.spef \
	HANDOFF_SDC=$(LAYOUT_HANDOFF)/acq_top.$(call handoff_mode,$(1)).$(call handoff_corner,$(1)).sdc \
	HANDOFF_SLACKS=$(HANDOFF_WORK)/hold_netlist_$(subst :,_,$(1)).slacks HANDOFF_HOLD_RAMPS="$(HANDOFF_HOLD_RAMPS)" \
	    $(HANDOFF_STA) $(LAYOUT_ROOT)/scripts/handoff_timing.tcl > $(HANDOFF_WORK)/hold_$(subst :,_,$(1)).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/hold_$(subst :,_,$(1)).log; exit 1; }
	$(call handoff_hold_timing,$(1),model)
	$(HANDOFF_PYTHON) $(LAYOUT_ROOT)/scripts/handoff_hold.py raise --view "$(subst :, ,$(1))" \
	    --liberty $(LAYOUT_HANDOFF)/acq_top_$(subst :,_,$(1)).lib \
	    --netlist $(HANDOFF_WORK)/hold_netlist_$(subst :,_,$(1)).slacks --model $(HANDOFF_WORK)/hold_model_$(subst :,_,$(1)).slacks \
	    --exempt $(foreach port,$(HANDOFF_EXEMPT_$(call handoff_mode,$(1))),'$(port)') \
	    >> $(HANDOFF_WORK)/hold_$(subst :,_,$(1)).log \
	    || { grep '^FAIL' $(HANDOFF_WORK)/hold_$(subst :,_,$(1)).log; exit 1; }
	$(call handoff_hold_timing,$(1),raised)
	$(HANDOFF_PYTHON) $(LAYOUT_ROOT)/scripts/handoff_hold.py check --view "$(subst :, ,$(1))" --rounding $(HANDOFF_HOLD_ROUNDING) \
	    --netlist $(HANDOFF_WORK)/hold_netlist_$(subst :,_,$(1)).slacks --model $(HANDOFF_WORK)/hold_raised_$(subst :,_,$(1)).slacks \
	    --exempt $(foreach port,$(HANDOFF_EXEMPT_$(call handoff_mode,$(1))),'$(port)') \
	    >> $(HANDOFF_WORK)/hold_$(subst :,_,$(1)).log \
	    || { grep -m 20 '^FAIL' $(HANDOFF_WORK)/hold_$(subst :,_,$(1)).log; exit 1; }
	grep '^hold' $(HANDOFF_WORK)/hold_$(subst :,_,$(1)).log

endef

# Ports whose paths end under a path exception of the SDC, which the
# router leaves out of a Liberty model: the resets under their
# set_max_delay, in func the scan inputs, whose first flops' scan pins are
# bounded the same way, and in shift the functional inputs, whose flops'
# data pins are cut. Chip integration bounds them by its own constraints.
HANDOFF_EXEMPT_func  := core_rst_n l1_rst_n l5_rst_n scan_in*
HANDOFF_EXEMPT_shift := core_rst_n l1_rst_n l5_rst_n l1_data* l5_data* cmd_data* cmd_valid rpt_ready

.PHONY: views-top
views-top:
	@for input in $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_SUBBAND_DB) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF)/$(handoff_pvt_$(corner)).spef \
	        $(HANDOFF_SUBBAND_SPEF)/$(handoff_pvt_$(corner)).spef $(LAYOUT_VIEWS)/acq_subband_$(corner).lib \
	        $(HANDOFF_SPEF_MIN)/$(handoff_pvt_$(corner)).spef $(HANDOFF_SUBBAND_SPEF_MIN)/$(handoff_pvt_$(corner)).spef); do \
	    if [ ! -f $$input ]; then echo "FAIL handoff: $$input is missing"; exit 1; fi; \
	done
	@for corner in $(foreach corner,$(HANDOFF_CORNERS),$(handoff_pvt_$(corner))); do \
	    for spef in $(HANDOFF_SPEF)/$$corner.spef $(HANDOFF_SPEF_MIN)/$$corner.spef; do \
	        if [ $(HANDOFF_TOP_DB) -nt $$spef ]; then \
	            echo "FAIL handoff: $$spef is older than $(HANDOFF_TOP_DB)"; exit 1; \
	        fi; \
	    done; \
	done
	mkdir -p $(LAYOUT_HANDOFF) $(HANDOFF_WORK)
	rm -f $(LAYOUT_HANDOFF)/acq_top* $(LAYOUT_HANDOFF)/acq_subband* $(LAYOUT_HANDOFF)/README.rst

	@# netlists and abstract
	HANDOFF_ODB=$(HANDOFF_TOP_DB) HANDOFF_NETLIST=$(LAYOUT_HANDOFF)/acq_top.v HANDOFF_LEF=$(LAYOUT_HANDOFF)/acq_top.lef HANDOFF_LEF_WHOLE=1 \
	    $(HANDOFF_ROUTER) $(LAYOUT_ROOT)/scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract_acq_top.log 2>&1
	HANDOFF_ODB=$(HANDOFF_SUBBAND_DB) HANDOFF_NETLIST=$(LAYOUT_HANDOFF)/acq_subband.v \
	    $(HANDOFF_ROUTER) $(LAYOUT_ROOT)/scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract_acq_subband.log 2>&1
	grep '^abstract' $(HANDOFF_WORK)/abstract_acq_top.log

	@# layout without the SRAMs' empty placeholder cells
	$(HANDOFF_PYTHON) $(LAYOUT_ROOT)/scripts/handoff_gds.py write $(HANDOFF_TOP_GDS) $(LAYOUT_HANDOFF)/acq_top.gds \
	    > $(HANDOFF_WORK)/gds.log
	head -1 $(HANDOFF_WORK)/gds.log

	@# parasitics, the setup bound with fill and the unfilled, and the partition's timing views
	$(foreach corner,$(HANDOFF_CORNERS), \
	    cp $(HANDOFF_SPEF)/$(handoff_pvt_$(corner)).spef $(LAYOUT_HANDOFF)/acq_top_$(corner).spef && \
	    cp $(HANDOFF_SUBBAND_SPEF)/$(handoff_pvt_$(corner)).spef $(LAYOUT_HANDOFF)/acq_subband_$(corner).spef && \
	    cp $(HANDOFF_SPEF_MIN)/$(handoff_pvt_$(corner)).spef $(LAYOUT_HANDOFF)/acq_top_$(corner).min.spef && \
	    cp $(HANDOFF_SUBBAND_SPEF_MIN)/$(handoff_pvt_$(corner)).spef $(LAYOUT_HANDOFF)/acq_subband_$(corner).min.spef && \
	    cp $(LAYOUT_VIEWS)/acq_subband_$(corner).lib $(LAYOUT_HANDOFF)/acq_subband_$(corner).lib &&) true

	@# constraints, then timing models from them, one mode and corner a session
	$(foreach view,$(HANDOFF_VIEWS),$(call handoff_sdc,$(view)))
	$(foreach view,$(HANDOFF_VIEWS),$(call handoff_model,$(view)))
	$(foreach view,$(HANDOFF_VIEWS),$(call handoff_hold,$(view)))

	$(HANDOFF_PYTHON) $(LAYOUT_ROOT)/scripts/handoff_readme.py --folder $(LAYOUT_HANDOFF) \
	    --origin "$(HANDOFF_ORIGIN)" --views $(HANDOFF_VIEWS) \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(corner)=,$(call handoff_liberty,$(corner),$(LAYOUT_HANDOFF)))) \
	    --exempt $(foreach mode,func shift,$(foreach port,$(HANDOFF_EXEMPT_$(mode)),'$(mode)=$(port)'))

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

# Each view is read in a fresh session as chip integration reads it. Port
# slacks from the netlist and parasitics must lie within a few ps of
# sign-off's, which come from the same timer, netlist and parasitics.
# Sign-off places each port against the one register whose clock arrives
# nearest the mean, the hand-off SDC against the mean late and early
# arrivals themselves, so the two differ by that register's own offset,
# the same at every port of a view (up to 12.7 ps on top_route_10). A
# model's tables stand in for the nets at its pins (up to 14.9 ps there).
# A model's hold slack at an input port may exceed the netlist's by no
# more than the rounding of the slacks.
HANDOFF_CHECK_VIEWS       ?= $(HANDOFF_VIEWS)
HANDOFF_SIGNOFF_TOLERANCE ?= 0.015
HANDOFF_MODEL_TOLERANCE   ?= 0.020
HANDOFF_HOLD_ROUNDING     ?= 0.0005
HANDOFF_CHECK             ?= $(HANDOFF_WORK)/check

# the kit's prBoundary layer, which draws the die
HANDOFF_BOUNDARY := 189/4

# handoff_step NAME,COMMAND: a step whose failure is noted, and the next
# step still runs
define handoff_step
	@$(2) > $(HANDOFF_CHECK)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|lef:|gds:|parasitics:|func|shift)' $(HANDOFF_CHECK)/$(1).log; \
	if [ $$status -ne 0 ]; then \
	    grep -q '^FAIL' $(HANDOFF_CHECK)/$(1).log || { echo "FAIL $(1): stopped, see $(HANDOFF_CHECK)/$(1).log"; tail -3 $(HANDOFF_CHECK)/$(1).log; }; \
	    touch $(HANDOFF_CHECK)/failed; \
	fi

endef

# handoff_timing VIEW: the netlist with its parasitics, then the model
# alone, then both against sign-off's slacks
define handoff_timing
	$(call handoff_step,netlist_$(subst :,_,$(1)), \
	    HANDOFF_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$(1)),$(LAYOUT_HANDOFF))" \
	    HANDOFF_NETLISTS=$(LAYOUT_HANDOFF)/acq_top.v HANDOFF_TOP=acq_top \
	    HANDOFF_SPEF=$(LAYOUT_HANDOFF)/acq_top_$(call handoff_corner,$(1)).spef \
	    HANDOFF_SPEF_MIN=$(LAYOUT_HANDOFF)/acq_top_$(call handoff_corner,$(1)).min.spef \
	    HANDOFF_SDC=$(LAYOUT_HANDOFF)/acq_top.$(call handoff_mode,$(1)).$(call handoff_corner,$(1)).sdc \
	    HANDOFF_SLACKS=$(HANDOFF_CHECK)/netlist_$(subst :,_,$(1)).slacks \
	    $(HANDOFF_STA) $(LAYOUT_ROOT)/scripts/handoff_timing.tcl)
	$(call handoff_step,model_$(subst :,_,$(1)), \
	    HANDOFF_LIBERTY="$(HANDOFF_CELLS)/sg13g2_stdcell_$(handoff_pvt_$(call handoff_corner,$(1))).lib $(LAYOUT_HANDOFF)/acq_top_$(subst :,_,$(1)).lib" \
	    HANDOFF_MODEL_PORTS=$(LAYOUT_HANDOFF)/acq_top.v HANDOFF_TOP=acq_top \
	    HANDOFF_SDC=$(LAYOUT_HANDOFF)/acq_top.$(call handoff_mode,$(1)).$(call handoff_corner,$(1)).sdc \
	    HANDOFF_SLACKS=$(HANDOFF_CHECK)/model_$(subst :,_,$(1)).slacks \
	    $(HANDOFF_STA) $(LAYOUT_ROOT)/scripts/handoff_timing.tcl)
	$(call handoff_step,compare_$(subst :,_,$(1)), \
	    $(HANDOFF_PYTHON) $(LAYOUT_ROOT)/scripts/handoff_compare.py --view "$(call handoff_mode,$(1)) $(call handoff_corner,$(1))" \
	    --netlist $(HANDOFF_CHECK)/netlist_$(subst :,_,$(1)).slacks --model $(HANDOFF_CHECK)/model_$(subst :,_,$(1)).slacks \
	    --signoff $(HANDOFF_SIGNOFF)/timing/$(call handoff_mode,$(1))/$(handoff_pvt_$(call handoff_corner,$(1)))/sta.tsv \
	    $(if $(HANDOFF_REFERENCE),--reference $(HANDOFF_REFERENCE)/$(call handoff_mode,$(1))_$(call handoff_corner,$(1)).tsv) \
	    --signoff-tolerance $(HANDOFF_SIGNOFF_TOLERANCE) --model-tolerance $(HANDOFF_MODEL_TOLERANCE) \
	    --hold-rounding $(HANDOFF_HOLD_ROUNDING) \
	    --exempt $(foreach port,$(HANDOFF_EXEMPT_$(call handoff_mode,$(1))),'$(port)') --report $(HANDOFF_CHECK)/compare_$(subst :,_,$(1)).txt)

endef

# handoff_annotation CORNER: the partition's netlist and parasitics
define handoff_annotation
	$(call handoff_step,annotation_$(1), \
	    HANDOFF_LIBERTY="$(HANDOFF_CELLS)/sg13g2_stdcell_$(handoff_pvt_$(1)).lib $(foreach macro,$(HANDOFF_SUBBAND_MACROS),$(HANDOFF_SRAMS)/$(macro)_$(handoff_sram_$(1)).lib)" \
	    HANDOFF_NETLISTS=$(LAYOUT_HANDOFF)/acq_subband.v HANDOFF_TOP=acq_subband \
	    HANDOFF_SPEF=$(LAYOUT_HANDOFF)/acq_subband_$(1).spef HANDOFF_SPEF_MIN=$(LAYOUT_HANDOFF)/acq_subband_$(1).min.spef \
	    HANDOFF_SDC= \
	    HANDOFF_SLACKS=$(HANDOFF_CHECK)/annotation_$(1).txt \
	    $(HANDOFF_STA) $(LAYOUT_ROOT)/scripts/handoff_timing.tcl)

endef

.PHONY: handoff-check
handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/*
	$(call handoff_step,lef, \
	    HANDOFF_TOP=acq_top HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(LAYOUT_HANDOFF)/acq_top.lef \
	    HANDOFF_NETLIST=$(LAYOUT_HANDOFF)/acq_top.v HANDOFF_SUPPLIES="VDD VSS" HANDOFF_SUPPLY_LAYER=TopMetal1 \
	    HANDOFF_BLOCK_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" HANDOFF_BLOCK_WHOLE=1 HANDOFF_CHIP_LAYERS=TopMetal2 \
	    $(HANDOFF_READER) $(LAYOUT_ROOT)/scripts/handoff_lef.tcl)
	$(call handoff_step,gds, \
	    $(HANDOFF_PYTHON) $(LAYOUT_ROOT)/scripts/handoff_gds.py check $(LAYOUT_HANDOFF)/acq_top.gds --top acq_top \
	    --lef $(LAYOUT_HANDOFF)/acq_top.lef --netlist $(LAYOUT_HANDOFF)/acq_top.v $(LAYOUT_HANDOFF)/acq_subband.v \
	    --boundary $(HANDOFF_BOUNDARY))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_annotation,$(corner)))
	$(foreach view,$(HANDOFF_CHECK_VIEWS),$(call handoff_timing,$(view)))
	@if ! grep -q '^3 Estimates' $(LAYOUT_HANDOFF)/README.rst 2>/dev/null; then \
	    echo "FAIL readme: $(LAYOUT_HANDOFF)/README.rst has no estimates"; touch $(HANDOFF_CHECK)/failed; \
	fi
	@cat $(HANDOFF_CHECK)/compare_*.txt > $(HANDOFF_CHECK)/summary.txt 2>/dev/null; \
	if [ -e $(HANDOFF_CHECK)/failed ]; then \
	    echo "handoff-check: FAIL, see $(HANDOFF_CHECK)"; exit 1; \
	fi; \
	echo "handoff-check: PASS, see $(HANDOFF_CHECK)/summary.txt"

# ---------------------------------------------------------------------------
# Pin table of the integration notes
# ---------------------------------------------------------------------------

.PHONY: pin-table
pin-table:
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) $(LAYOUT_ROOT)/scripts/pin_table.py $(LAYOUT_HANDOFF)/acq_top.lef --macro acq_top \
	    > $(HANDOFF_WORK)/pin_table.rst
	@echo "pin-table: wrote $(HANDOFF_WORK)/pin_table.rst"

# ---------------------------------------------------------------------------
# Kit DRC of the merged layout
# ---------------------------------------------------------------------------

# Sign-off checks the top with its partitions as black boxes, so the
# top's wires over the corridor and their drops onto the north row's pins
# are checked here against the partitions' own layout, on the hand-off
# GDS, with the kit's deck, whose filler tables also judge each level's
# fill against the other's wiring. Density is measured by fill-density.
HANDOFF_DRC        ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
HANDOFF_DRC_TABLES ?= metaln vian topvia1 topmetal1 metalnfiller topmetal1filler
HANDOFF_DRC_GDS    ?= $(LAYOUT_HANDOFF)/acq_top.gds
HANDOFF_DRC_WORK   ?= $(HANDOFF_WORK)/drc

.PHONY: merged-drc
merged-drc:
	@rm -rf $(HANDOFF_DRC_WORK)
	@mkdir -p $(HANDOFF_DRC_WORK)
	@test -s $(HANDOFF_DRC_GDS) || { echo "merged-drc: FAIL, $(HANDOFF_DRC_GDS) is missing"; exit 1; }
	@cd $(HANDOFF_DRC_WORK) && $(HANDOFF_PYTHON) $(HANDOFF_DRC) --path=$(HANDOFF_DRC_GDS) --topcell=acq_top \
	    $(foreach table,$(HANDOFF_DRC_TABLES),--table=$(table)) --no_feol --no_density --run_dir=$(HANDOFF_DRC_WORK) \
	    > $(HANDOFF_DRC_WORK)/drc.log 2>&1; status=$$?; \
	grep -h "Violated rules" $(HANDOFF_DRC_WORK)/*.log | head -3; \
	if [ $$status -ne 0 ] || ! grep -q "No DRC violations" $(HANDOFF_DRC_WORK)/drc.log; then \
	    echo "merged-drc: FAIL, see $(HANDOFF_DRC_WORK)"; exit 1; \
	fi; \
	echo "merged-drc: PASS, tables $(HANDOFF_DRC_TABLES) of the kit's deck on $(HANDOFF_DRC_GDS)"
