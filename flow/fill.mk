# ===========================================================================
# fill.mk : density and timing of both levels with their fill
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs and work folder
# ---------------------------------------------------------------------------

# FILL_SOURCE is the build folder whose routed layouts, with the fill that
# the layout's fill stage drew, and whose views and hand-off constraints
# are read. Nothing is written there. Every result goes to FILL_WORK.
FILL_SOURCE  ?= $(BUILD)
FILL_WORK    ?= $(BUILD)/fill
FILL_THREADS ?= 4

FILL_LEVELS   := acq_subband acq_top
fill_results   = $(abspath $(FILL_SOURCE))/flow/$(1)/results/ihp-sg13g2/$(1)/base
fill_run       = $(abspath $(FILL_SOURCE))/signoff/$(1)_lp
FILL_WORK_PATH = $(abspath $(FILL_WORK))

FILL_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FILL_SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
FILL_LEFS_acq_subband = $(FILL_PLATFORM)/lef/sg13g2_tech.lef $(FILL_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(FILL_SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(FILL_SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
FILL_LEFS_acq_top = $(FILL_PLATFORM)/lef/sg13g2_tech.lef $(FILL_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(FILL_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(abspath $(FILL_SOURCE))/views/acq_subband.lef

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

# Sign-off extracts in OpenROAD, so the filled levels are extracted there
# too. The kit's deck runs in KLayout.
FILL_EXTRACTOR ?= openroad -exit -no_init -threads $(FILL_THREADS)

# Each level alone is timed in OpenSTA, as sign-off and the read-back
# time it. The router's timer takes the reference register of an output
# delay as a capture clock and reads every output port 0.09 to 0.19 ns
# lower (run record timer_compare).
FILL_TIMER     ?= sta -exit -no_init -threads $(FILL_THREADS)
FILL_PYTHON    ?= $(or $(PYTHON_EXE),python3)
FILL_DECK      ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
FILL_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# capacitance of each sign-off corner against the nominal extraction
FILL_CORNER_SCALES := slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88

# Miller factor of the setup bound, that of the corridor coupling bound
FILL_MILLER ?= 2.0

# The top's wires over a partition see a grounded sheet on this layer
FILL_SHEET_LAYER ?= Metal5

# ---------------------------------------------------------------------------
# Merged layouts
# ---------------------------------------------------------------------------

# The partition alone, and the top as the flow merged it, each with the
# fill of its own fill stage. The top's merge holds the filled partition.
FILL_GDS := $(FILL_WORK)/gds

$(FILL_GDS)/acq_subband.gds: $(call fill_results,acq_subband)/6_final.gds
	@mkdir -p $(@D)
	$(FILL_PYTHON) scripts/fill_gds.py $< $@

$(FILL_GDS)/acq_top.gds: $(call fill_results,acq_top)/6_final.gds $(call fill_results,acq_subband)/6_final.gds
	@mkdir -p $(@D)
	$(FILL_PYTHON) scripts/fill_gds.py $< $@ --same acq_subband=$(word 2,$^)

.PHONY: fill-gds
fill-gds: $(foreach level,$(FILL_LEVELS),$(FILL_GDS)/$(level).gds)

# ---------------------------------------------------------------------------
# Fill and outline
# ---------------------------------------------------------------------------

# Each level's GDS: every shape inside the outline, and the fill off the
# outline's margin, the corridor, the partitions and the SRAMs.
FILL_CORRIDOR ?= $(shell sed -n 's/^export[[:space:]]*SUBBAND_CORRIDOR[[:space:]]*[:?]*=//p' flow/acq_subband/config.mk)

.PHONY: fill-check fill-tests
fill-check:
	@$(FILL_PYTHON) scripts/fill_check.py $(call fill_results,acq_subband)/6_final.gds --top acq_subband \
	    --corridor "$(strip $(FILL_CORRIDOR))"; first=$$?; \
	$(FILL_PYTHON) scripts/fill_check.py $(call fill_results,acq_top)/6_final.gds --top acq_top \
	    --partition acq_subband; second=$$?; \
	test $$first -eq 0 -a $$second -eq 0

# the checks of fill, outline and density on small drawn layouts
fill-tests:
	$(FILL_PYTHON) tests/fill/fill_checks.py
	$(FILL_PYTHON) tests/fill/density_windows.py

# ---------------------------------------------------------------------------
# Density
# ---------------------------------------------------------------------------

# The kit's density deck runs where it lies, one layout at a time. The
# table adds every window slid over the layout in steps of
# FILL_WINDOW_STEP, and the deck's own windows beside its markers.
FILL_DENSITY_LAYOUTS ?= acq_subband acq_top
FILL_WINDOW_STEP     ?= 50

define fill_density_step
	@echo "fill-density: $(1)"
	@rm -rf $(FILL_WORK_PATH)/density/$(1) && mkdir -p $(FILL_WORK_PATH)/density/$(1)
	@cd $(FILL_WORK_PATH)/density/$(1) && $(FILL_PYTHON) $(FILL_DECK)/run_drc.py --path=$(FILL_WORK_PATH)/gds/$(1).gds \
	    --topcell=$(1) --density_only --density_thr=$(FILL_THREADS) \
	    --run_dir=$(FILL_WORK_PATH)/density/$(1) > run.log 2>&1; \
	grep -h "Total DRC Run time" run.log | sed 's/^.*| //'
	@$(FILL_PYTHON) scripts/fill_density.py $(FILL_WORK_PATH)/gds/$(1).gds --top $(1) \
	    --run $(FILL_WORK_PATH)/density/$(1) --deck $(FILL_DECK) --name $(1) --workers $(FILL_THREADS) \
	    --step $(FILL_WINDOW_STEP) > $(FILL_WORK_PATH)/density/$(1).txt; status=$$?; \
	if [ $$status -eq 1 ]; then touch $(FILL_WORK_PATH)/density/out_of_bounds; \
	elif [ $$status -ne 0 ]; then cat $(FILL_WORK_PATH)/density/$(1).txt; touch $(FILL_WORK_PATH)/density/failed; fi

endef

.PHONY: fill-density
fill-density: $(foreach layout,$(FILL_DENSITY_LAYOUTS),$(FILL_GDS)/$(layout).gds)
	@mkdir -p $(FILL_WORK)/density $(FILL_WORK)/reports
	@rm -f $(FILL_WORK)/density/failed $(FILL_WORK)/density/out_of_bounds
	$(foreach layout,$(FILL_DENSITY_LAYOUTS),$(call fill_density_step,$(layout)))
	@for layout in $(FILL_DENSITY_LAYOUTS); do cat $(FILL_WORK)/density/$$layout.txt; echo; done \
	    > $(FILL_WORK)/reports/density.txt
	@grep -h -E ' rules run by the deck|slid windows' $(FILL_WORK)/reports/density.txt
	@if [ -e $(FILL_WORK)/density/failed ]; then echo "fill-density: FAIL, a layout was not measured"; exit 1; fi
	@if [ -e $(FILL_WORK)/density/out_of_bounds ]; then echo "fill-density: FAIL, a slid window is out of bounds"; exit 1; fi
	@echo "fill-density: PASS, see $(FILL_WORK)/reports/density.txt"

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# unfilled: the routed layout as sign-off extracts it
# database: the fill carried in the database as fill, extracted the same way
# grounded: the fill drawn as wires of the ground net, and over each
#           partition of the top a grounded sheet
# bound:    the setup bound of floating fill from unfilled and grounded
FILL_EXTRACTIONS ?= unfilled database grounded

fill_as_unfilled := none
fill_as_database := database
fill_as_grounded := ground
fill_spef         = $(FILL_WORK_PATH)/parasitics/$(1)/$(2)

# fill_compare NAME,FIRST,SECOND: whether two parasitics differ past their date
define fill_compare
	@if [ ! -f $(2) ]; then \
	    echo "fill-extract: $(1), $(2) is missing"; \
	elif cmp -s <(grep -v '^\*DATE' $(2)) <(grep -v '^\*DATE' $(3)); then \
	    echo "fill-extract: $(1), the same parasitics"; \
	else \
	    echo "fill-extract: $(1), the parasitics differ"; \
	fi

endef

define fill_extract_step
	@mkdir -p $(call fill_spef,$(1),$(2))
	@echo "fill-extract: $(2), $(1)"
	@FILL_LEFS="$(FILL_LEFS_$(2))" FILL_DEF=$(call fill_results,$(2))/6_final.def FILL_RCX_RULES=$(FILL_RCX_RULES) \
	FILL_AS=$(fill_as_$(1)) FILL_RECTS=$(call fill_results,$(2))/6_final.fill.rects \
	FILL_SHEET_CELL=$(if $(filter acq_top,$(2)),acq_subband) FILL_SHEET_LAYER=$(FILL_SHEET_LAYER) \
	FILL_SPEF_DIR=$(call fill_spef,$(1),$(2)) FILL_CORNER_SCALES="$(FILL_CORNER_SCALES)" \
	    $(FILL_EXTRACTOR) scripts/fill_extract.tcl > $(call fill_spef,$(1),$(2))/extract.log 2>&1 || \
	    { grep -E '^(FAIL|Error|\[ERROR)' $(call fill_spef,$(1),$(2))/extract.log; touch $(FILL_WORK_PATH)/parasitics/failed; }

endef

define fill_bound_step
	@mkdir -p $(call fill_spef,bound,$(1))
	@$(FILL_PYTHON) scripts/fill_parasitics.py --miller $(FILL_MILLER) \
	    --unfilled $(call fill_spef,unfilled,$(1))/nominal.spef --grounded $(call fill_spef,grounded,$(1))/nominal.spef \
	    --output $(call fill_spef,bound,$(1))/nominal.spef > $(call fill_spef,bound,$(1))/bound.log 2>&1 || \
	    { cat $(call fill_spef,bound,$(1))/bound.log; touch $(FILL_WORK_PATH)/parasitics/failed; }
	@echo "fill-extract: $(1), $$(tail -1 $(call fill_spef,bound,$(1))/bound.log)"
	@set -- $(FILL_CORNER_SCALES); while [ $$# -gt 1 ]; do \
	    sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$2 PF/" $(call fill_spef,bound,$(1))/nominal.spef > $(call fill_spef,bound,$(1))/$$1.spef; \
	    shift 2; \
	done

endef

.PHONY: fill-extract
fill-extract:
	@mkdir -p $(FILL_WORK)/parasitics
	@rm -f $(FILL_WORK)/parasitics/failed
	$(foreach variant,$(FILL_EXTRACTIONS),$(foreach level,$(FILL_LEVELS),$(call fill_extract_step,$(variant),$(level))))
	@if [ -e $(FILL_WORK)/parasitics/failed ]; then echo "fill-extract: FAIL"; exit 1; fi
	$(foreach level,$(FILL_LEVELS),$(call fill_bound_step,$(level)))
	@if [ -e $(FILL_WORK)/parasitics/failed ]; then echo "fill-extract: FAIL"; exit 1; fi
	$(foreach level,$(FILL_LEVELS),$(foreach variant,$(filter-out unfilled,$(FILL_EXTRACTIONS)), \
	    $(call fill_compare,$(level) $(variant) against unfilled,$(call fill_spef,unfilled,$(level))/nominal.spef,$(call fill_spef,$(variant),$(level))/nominal.spef)))
	@# sign-off's own extraction, which matches only where the source's sign-off run is of its layout
	$(foreach level,$(FILL_LEVELS), \
	    $(call fill_compare,$(level) unfilled against sign-off,$(call fill_run,$(level))/parasitics/typ_1p20V_25C.spef,$(call fill_spef,unfilled,$(level))/nominal.spef))

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# unfilled: late and early paths on the unfilled parasitics
# fill:     late paths on the setup bound, early paths unfilled
FILL_VARIANTS       ?= unfilled fill
FILL_TIMING_CORNERS ?= slow typ fast
FILL_TIMING_MODES   ?= func shift

fill_late_unfilled  := unfilled
fill_late_fill      := bound

# The netlist is written from the same DEF, so that its names are those
# of the parasitics whatever sign-off run the source holds.
define fill_netlist
$(FILL_WORK)/$(1)/netlist.v: $(call fill_results,$(1))/6_final.def flow/scripts/def_netlist.tcl
	@mkdir -p $$(@D)
	@NETLIST_LEFS="$(FILL_LEFS_$(1))" NETLIST_DEF=$$< NETLIST_VERILOG=$$(abspath $$@) \
	    $(FILL_EXTRACTOR) flow/scripts/def_netlist.tcl > $$(@D)/netlist.log 2>&1 || \
	    { tail -5 $$(@D)/netlist.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(FILL_LEVELS),$(eval $(call fill_netlist,$(level))))

fill_liberty_acq_subband = $(call corridor_liberty,$(1))
fill_liberty_acq_top     = $(FLAT_CELLS_$(1)) \
    $(foreach macro,$(acq_top_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(FLAT_SRAM_$(1)).lib) \
    $(abspath $(FILL_SOURCE))/views/acq_subband_$(1).lib

# the top's port slacks with fill, which the hand-off read-back holds its views to
fill_slacks = $(if $(filter fill.acq_top,$(1).$(2)),$(FILL_WORK_PATH)/timing/slacks/$(3)_$(4).tsv)

# fill_level_step VARIANT,LEVEL,MODE,CORNER: one level alone in a session
define fill_level_step
	@FILL_LEVEL=$(2) FILL_VARIANT=$(1) FILL_MODE=$(3) FILL_CORNER=$(4) \
	FILL_LIBERTY="$(call fill_liberty_$(2),$(4))" FILL_NETLIST=$(FILL_WORK_PATH)/$(2)/netlist.v \
	FILL_SPEF=$(call fill_spef,$(fill_late_$(1)),$(2))/$(FLAT_EXTRACTION_$(4)).spef \
	FILL_SPEF_MIN=$(call fill_spef,unfilled,$(2))/$(FLAT_EXTRACTION_$(4)).spef FILL_SDC=constraints/$(2)/$(3).sdc \
	FILL_SUMMARY=$(FILL_WORK_PATH)/timing/levels.rows FILL_SLACKS=$(call fill_slacks,$(1),$(2),$(3),$(4)) \
	    $(FILL_TIMER) scripts/fill_timing.tcl > $(FILL_WORK_PATH)/timing/$(2)_$(1)_$(3)_$(4).log 2>&1 || \
	    { grep -E '^(FAIL|Error)' $(FILL_WORK_PATH)/timing/$(2)_$(1)_$(3)_$(4).log; touch $(FILL_WORK_PATH)/timing/failed; }

endef

# The checks on the final layout run as their own targets on each
# variant's parasitics, with their work and reports in the variant's folder.
FILL_CHECKS ?= flat-timing corridor-coupling clock-skew clock-slew lane-skew

fill_checks = $(MAKE) --no-print-directory \
    FLAT_TOP_NETLIST=$(FILL_WORK_PATH)/acq_top/netlist.v FLAT_BLOCK_NETLIST=$(FILL_WORK_PATH)/acq_subband/netlist.v \
    FLAT_HANDOFF=$(abspath $(FILL_SOURCE))/handoff \
    FLAT_TOP_PARASITICS=$(call fill_spef,$(fill_late_$(1)),acq_top) \
    FLAT_BLOCK_PARASITICS=$(call fill_spef,$(fill_late_$(1)),acq_subband) \
    FLAT_TOP_PARASITICS_MIN=$(call fill_spef,unfilled,acq_top) \
    FLAT_BLOCK_PARASITICS_MIN=$(call fill_spef,unfilled,acq_subband) \
    FLAT_TOP_DEF=$(call fill_results,acq_top)/6_final.def FLAT_BLOCK_DEF=$(call fill_results,acq_subband)/6_final.def \
    CORRIDOR_DEF=$(call fill_results,acq_subband)/6_final.def CORRIDOR_LEFS="$(FILL_LEFS_acq_subband)" \
    TIMING_WORK=$(FILL_WORK_PATH)/timing/$(1) TIMING_REPORTS=$(FILL_WORK_PATH)/reports/$(1)

define fill_check_step
	@echo "fill-timing: $(2) on the $(1) parasitics"
	@$(call fill_checks,$(1)) $(2) > $(FILL_WORK_PATH)/timing/$(2)_$(1).log 2>&1 || \
	    echo "$(2) $(1)" >> $(FILL_WORK_PATH)/timing/failed_checks; \
	grep -E '^(FAIL|$(subst -,_,$(2)): )' $(FILL_WORK_PATH)/timing/$(2)_$(1).log | tail -3 || true

endef

.PHONY: fill-timing
fill-timing: $(foreach level,$(FILL_LEVELS),$(FILL_WORK)/$(level)/netlist.v)
	@rm -rf $(FILL_WORK)/timing $(FILL_WORK)/reports/unfilled $(FILL_WORK)/reports/fill
	@mkdir -p $(FILL_WORK)/timing/slacks $(FILL_WORK)/reports
	@echo "fill-timing: each level alone"
	$(foreach variant,$(FILL_VARIANTS),$(foreach level,$(FILL_LEVELS),$(foreach mode,$(FILL_TIMING_MODES), \
	    $(foreach corner,$(FILL_TIMING_CORNERS),$(call fill_level_step,$(variant),$(level),$(mode),$(corner))))))
	$(foreach variant,$(FILL_VARIANTS),$(foreach check,$(FILL_CHECKS),$(call fill_check_step,$(variant),$(check))))
	@$(FILL_PYTHON) scripts/fill_summary.py --work $(FILL_WORK) --variants $(FILL_VARIANTS) \
	    > $(FILL_WORK)/reports/timing.txt || { cat $(FILL_WORK)/reports/timing.txt; exit 1; }
	@cat $(FILL_WORK)/reports/timing.txt
	@if [ -e $(FILL_WORK)/timing/failed ]; then echo "fill-timing: FAIL, a level session did not finish"; exit 1; fi
	@if [ -e $(FILL_WORK)/timing/failed_checks ]; then \
	    echo "fill-timing: FAIL, $$(paste -sd, $(FILL_WORK)/timing/failed_checks), see $(FILL_WORK)/reports/timing.txt"; exit 1; \
	fi
	@echo "fill-timing: PASS, see $(FILL_WORK)/reports/timing.txt"

# ---------------------------------------------------------------------------
# Whole measurement
# ---------------------------------------------------------------------------

.PHONY: fill-measure
fill-measure: fill-gds fill-extract fill-timing fill-density
