# ===========================================================================
# timing.mk : flat timing, skew and corridor coupling targets
# ===========================================================================

TIMING_WORK    := $(BUILD)/timing
TIMING_REPORTS := $(BUILD)/reports
TIMING_THREADS ?= 4

# OpenSTA, unless the tools name another timer
FLAT_STA ?= sta -exit -no_init -threads $(TIMING_THREADS)

# ---------------------------------------------------------------------------
# Routed levels
# ---------------------------------------------------------------------------

# Netlists and parasitics come from the sign-off runs, whose netlist is
# written from the same database that the parasitics are extracted from.
FLAT_TOP_RUN         ?= $(BUILD)/signoff/acq_top_lp
FLAT_BLOCK_RUN       ?= $(BUILD)/signoff/acq_subband_lp
FLAT_TOP_NETLIST     ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_BLOCK_NETLIST   ?= $(FLAT_BLOCK_RUN)/layout/final.v
FLAT_TOP_PARASITICS  ?= $(FLAT_TOP_RUN)/parasitics
FLAT_BLOCK_PARASITICS ?= $(FLAT_BLOCK_RUN)/parasitics

# Parasitics of the early paths, where they differ from the late ones:
# the timing with fill reads its setup bound for late paths and the
# unfilled extraction for early ones.
FLAT_TOP_PARASITICS_MIN   ?=
FLAT_BLOCK_PARASITICS_MIN ?=
FLAT_TOP_DEF         ?= $(BUILD)/flow/acq_top/results/ihp-sg13g2/acq_top/base/6_final.def
FLAT_BLOCK_DEF       ?= $(BUILD)/flow/acq_subband/results/ihp-sg13g2/acq_subband/base/6_final.def
FLAT_BLOCK_INSTANCES ?= u_subband0 u_subband1 u_subband2 u_subband3

# ---------------------------------------------------------------------------
# Corners and modes
# ---------------------------------------------------------------------------

TIMING_CORNERS     ?= slow fast
TIMING_MODES       ?= func shift
CLOCK_SLEW_CORNERS ?= slow typ fast

FLAT_EXTRACTION_slow := slow_1p08V_125C
FLAT_EXTRACTION_typ  := typ_1p20V_25C
FLAT_EXTRACTION_fast := fast_1p32V_m40C

# The cell views are the kit's own release, which synthesis, the layout
# flow and sign-off read. The kit characterizes its SRAMs at -55 C only,
# beside cells at -40 C.
FLAT_CELL_VIEWS ?= $(KIT_REF)/sg13g2_stdcell/lib
FLAT_CELLS_slow ?= $(FLAT_CELL_VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib
FLAT_CELLS_typ  ?= $(FLAT_CELL_VIEWS)/sg13g2_stdcell_typ_1p20V_25C.lib
FLAT_CELLS_fast ?= $(FLAT_CELL_VIEWS)/sg13g2_stdcell_fast_1p32V_m40C.lib
FLAT_SRAM_slow  := slow_1p08V_125C
FLAT_SRAM_typ   := typ_1p20V_25C
FLAT_SRAM_fast  := fast_1p32V_m55C
FLAT_MACROS     := $(sort $(acq_subband_MACROS) $(acq_top_MACROS))

flat_liberty = $(FLAT_CELLS_$(1)) \
    $(foreach macro,$(FLAT_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(FLAT_SRAM_$(1)).lib)

FLAT_SDC_func  ?= constraints/acq_top/func.sdc
FLAT_SDC_shift ?= constraints/acq_top/shift.sdc

# The project's constraints place the port delays against the mean clock
# arrival of every register they see, which read flat takes in the
# partitions' registers too and moves the ports' budgets by up to 0.2 ns.
# Flat timing therefore reads the hand-off constraints, whose port delays
# are the numbers measured at the routed top, as sign-off placed them.
FLAT_HANDOFF ?= $(BUILD)/handoff
flat_sdc = $(if $(filter flat_timing,$(1)),$(FLAT_HANDOFF)/acq_top.$(2).$(3).sdc,$(FLAT_SDC_$(2)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

CLOCK_SKEW_LIMIT      ?= 0.6
CLOCK_INSERTION_LIMIT ?= 5.1
LANE_SKEW_LIMIT       ?= 0.8
LANE_INSERTION_LIMIT  ?= 1.5
FLAT_PATH_COUNT       ?= 10

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

flat_environment = FLAT_MODE=$(2) FLAT_CORNER=$(3) \
    FLAT_LIBERTY="$(call flat_liberty,$(3))" FLAT_SDC=$(call flat_sdc,$(1),$(2),$(3)) \
    FLAT_NETLISTS="$(FLAT_BLOCK_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_TOP=acq_top \
    FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(FLAT_EXTRACTION_$(3)).spef \
    FLAT_BLOCK_SPEF=$(FLAT_BLOCK_PARASITICS)/$(FLAT_EXTRACTION_$(3)).spef \
    FLAT_TOP_SPEF_MIN=$(if $(FLAT_TOP_PARASITICS_MIN),$(FLAT_TOP_PARASITICS_MIN)/$(FLAT_EXTRACTION_$(3)).spef) \
    FLAT_BLOCK_SPEF_MIN=$(if $(FLAT_BLOCK_PARASITICS_MIN),$(FLAT_BLOCK_PARASITICS_MIN)/$(FLAT_EXTRACTION_$(3)).spef) \
    FLAT_TOP_DEF=$(FLAT_TOP_DEF) FLAT_BLOCK_DEF=$(FLAT_BLOCK_DEF) \
    FLAT_BLOCK_INSTANCES="$(FLAT_BLOCK_INSTANCES)" FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) \
    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
    LANE_SKEW_LIMIT=$(LANE_SKEW_LIMIT) LANE_INSERTION_LIMIT=$(LANE_INSERTION_LIMIT) \
    FLAT_REPORT=$(TIMING_WORK)/$(1).sections FLAT_SUMMARY=$(TIMING_WORK)/$(1).rows

# flat_step SCRIPT,MODE,CORNER[,ENVIRONMENT,TIMER]: one session with its
# log. A failed session is noted, and the next one still runs.
define flat_step
	@echo "$(1): $(2) mode, $(3) corner"
	@$(call $(or $(4),flat_environment),$(1),$(2),$(3)) $(or $(5),$(FLAT_STA)) scripts/$(1).tcl \
	    > $(TIMING_WORK)/$(1)_$(2)_$(3).log 2>&1 || \
	    { grep -E '^(FAIL|Error)' $(TIMING_WORK)/$(1)_$(2)_$(3).log || tail -5 $(TIMING_WORK)/$(1)_$(2)_$(3).log; \
	      touch $(TIMING_WORK)/$(1).failed; }

endef

# flat_run SCRIPT,MODES[,CORNERS,ENVIRONMENT,TIMER]: every mode at every
# corner, then the report, whose first block is the table of all sessions.
# A run that leaves no table has measured nothing, and fails.
define flat_run
	@mkdir -p $(TIMING_WORK) $(TIMING_REPORTS)
	@rm -f $(TIMING_WORK)/$(1).sections $(TIMING_WORK)/$(1).rows $(TIMING_WORK)/$(1).failed
	$(foreach mode,$(2),$(foreach corner,$(or $(3),$(TIMING_CORNERS)),$(call flat_step,$(1),$(mode),$(corner),$(4),$(5))))
	@cat $(TIMING_WORK)/$(1).rows $(TIMING_WORK)/$(1).sections > $(TIMING_REPORTS)/$(1).txt 2>/dev/null; \
	cat $(TIMING_WORK)/$(1).rows 2>/dev/null; \
	if [ ! -s $(TIMING_WORK)/$(1).rows ]; then \
	    echo "$(1): FAIL, no session wrote a result"; exit 1; \
	fi; \
	if [ -e $(TIMING_WORK)/$(1).failed ]; then \
	    echo "$(1): FAIL, see $(TIMING_REPORTS)/$(1).txt"; exit 1; \
	fi; \
	echo "$(1): PASS, see $(TIMING_REPORTS)/$(1).txt"
endef

.PHONY: flat-timing clock-skew lane-skew clock-slew
flat-timing:
	$(call flat_run,flat_timing,$(TIMING_MODES))

clock-skew:
	$(call flat_run,clock_skew,func)

lane-skew:
	$(call flat_run,lane_skew,func)

clock-slew:
	$(call flat_run,clock_slew,$(TIMING_MODES),$(CLOCK_SLEW_CORNERS))

# ---------------------------------------------------------------------------
# Coupling under the corridor
# ---------------------------------------------------------------------------

# The top's wires in the corridor over the south row are in neither
# level's extraction. The routed partition is timed alone from its
# sign-off run, with their bound added to the nets below them.
CORRIDOR_DEF         ?= $(FLAT_BLOCK_RUN)/layout/final.def
CORRIDOR_PARASITICS  ?= $(FLAT_BLOCK_PARASITICS)
CORRIDOR_PARASITICS_MIN ?= $(FLAT_BLOCK_PARASITICS_MIN)
CORRIDOR_LEFS        ?= $(LAYOUT_LEFS_acq_subband)
CORRIDOR_SDC_func    ?= constraints/acq_subband/func.sdc
CORRIDOR_SDC_shift   ?= constraints/acq_subband/shift.sdc
CORRIDOR_SETTINGS    ?= flow/acq_subband/config.mk
CORRIDOR_TIMER       ?= openroad -exit -no_init -threads $(TIMING_THREADS)
CORRIDOR_MILLER      ?= 2.0
CORRIDOR_FIELD       ?= scripts/corridor_field.table

# corridor edges in the partition's coordinates (um), from its settings
SUBBAND_CORRIDOR ?= $(shell sed -n 's/^export[[:space:]]*SUBBAND_CORRIDOR[[:space:]]*[:?]*=//p' $(CORRIDOR_SETTINGS))

corridor_liberty = $(FLAT_CELLS_$(1)) \
    $(foreach macro,$(acq_subband_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(FLAT_SRAM_$(1)).lib)

corridor_environment = CORRIDOR_MODE=$(2) CORRIDOR_CORNER=$(3) \
    CORRIDOR_DEF=$(CORRIDOR_DEF) CORRIDOR_SPEF=$(CORRIDOR_PARASITICS)/$(FLAT_EXTRACTION_$(3)).spef \
    CORRIDOR_SPEF_MIN=$(if $(CORRIDOR_PARASITICS_MIN),$(CORRIDOR_PARASITICS_MIN)/$(FLAT_EXTRACTION_$(3)).spef) \
    CORRIDOR_LEFS="$(CORRIDOR_LEFS)" CORRIDOR_LIBERTY="$(call corridor_liberty,$(3))" \
    CORRIDOR_SDC=$(CORRIDOR_SDC_$(2)) SUBBAND_CORRIDOR="$(strip $(SUBBAND_CORRIDOR))" \
    CORRIDOR_MILLER=$(CORRIDOR_MILLER) CORRIDOR_FIELD=$(CORRIDOR_FIELD) CORRIDOR_WORK=$(TIMING_WORK) \
    CORRIDOR_REPORT=$(TIMING_WORK)/$(1).sections CORRIDOR_SUMMARY=$(TIMING_WORK)/$(1).rows

# The table of coupling per um, written from a field solution of the kit's
# layer stack; it is committed, and this target writes it again.
CORRIDOR_ITF  ?= $$PDK_ROOT/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf
CORRIDOR_JOBS ?= 8

.PHONY: corridor-field
corridor-field:
	python3 scripts/field_coupling.py --itf '$(CORRIDOR_ITF)' --out $(CORRIDOR_FIELD) --jobs $(CORRIDOR_JOBS)

.PHONY: corridor-coupling
corridor-coupling:
	$(call flat_run,corridor_coupling,$(TIMING_MODES),$(TIMING_CORNERS),corridor_environment,$(CORRIDOR_TIMER))

# ---------------------------------------------------------------------------
# Proof behind the scan-pin false paths of the constraints
# ---------------------------------------------------------------------------

SCAN_PROOF_NETLISTS ?= $(LAYOUT_BUILD)/acq_top/results/ihp-sg13g2/acq_top/base/6_final.v \
                       $(LAYOUT_BUILD)/acq_subband/results/ihp-sg13g2/acq_subband/base/6_final.v

.PHONY: scan-enable-proof
scan-enable-proof:
	python3 scripts/scan_enable_proof.py --top acq_top $(SCAN_PROOF_NETLISTS)

# ---------------------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------------------

# The feed points follow the straps of each routed level, and are written
# into the committed sign-off files ahead of each level's run.
.PHONY: power-sources
power-sources:
	python3 scripts/power_sources.py $(FLAT_BLOCK_DEF) acq_subband signoff/acq_subband.power.toml
	python3 scripts/power_sources.py $(FLAT_TOP_DEF) acq_top signoff/acq_top.power.toml

# ---------------------------------------------------------------------------
# Extraction under the corridor
# ---------------------------------------------------------------------------

# The partition is extracted with the top's TopMetal1 wires copied over it
# from each south-row instance, and timed with what they add in place of
# the bound. The partition alone is extracted too, against sign-off.
CORRIDOR_TOP_DEF         ?= $(FLAT_TOP_RUN)/layout/final.def
CORRIDOR_TOP_LEFS        ?= $(LAYOUT_LEFS_acq_top)
CORRIDOR_PLATFORM        ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CORRIDOR_RCX_RULES       ?= $(CORRIDOR_PLATFORM)/rcx_patterns.rules
CORRIDOR_EXTRACTOR       ?= openroad -exit -no_init -threads $(TIMING_THREADS)
CORRIDOR_AGREEMENT       ?= 0.03
CORRIDOR_EXTRACTION_WORK ?= $(TIMING_WORK)/corridor_extraction

corridor_extraction_environment = CORRIDOR_WORK=$(CORRIDOR_EXTRACTION_WORK) \
    CORRIDOR_DEF=$(CORRIDOR_DEF) CORRIDOR_LEFS="$(CORRIDOR_LEFS)" \
    CORRIDOR_TOP_DEF=$(CORRIDOR_TOP_DEF) CORRIDOR_TOP_LEFS="$(CORRIDOR_TOP_LEFS)" \
    CORRIDOR_RCX_RULES=$(CORRIDOR_RCX_RULES) CORRIDOR_EXTRACTOR="$(CORRIDOR_EXTRACTOR)" \
    CORRIDOR_SIGNOFF_SPEF=$(CORRIDOR_PARASITICS)/$(FLAT_EXTRACTION_typ).spef \
    CORRIDOR_AGREEMENT=$(CORRIDOR_AGREEMENT) \
    CORRIDOR_EXTRACTION_REPORT=$(TIMING_WORK)/corridor_extraction.extraction

# corridor_extraction_step MODE,CORNER: one session for each instance that
# the extraction found in the south row
define corridor_extraction_step
	@for instance in $$(cat $(CORRIDOR_EXTRACTION_WORK)/south_row.txt); do \
	    log=$(TIMING_WORK)/corridor_extraction_$${instance}_$(1)_$(2).log; \
	    echo "corridor_extraction: $$instance, $(1) mode, $(2) corner"; \
	    $(call corridor_environment,corridor_extraction,$(1),$(2)) \
	        CORRIDOR_ADDED=$(CORRIDOR_EXTRACTION_WORK)/coupling_$$instance.txt CORRIDOR_INSTANCE=$$instance \
	        $(CORRIDOR_TIMER) scripts/corridor_coupling.tcl > $$log 2>&1 || \
	        { grep -E '^(FAIL|Error)' $$log || tail -5 $$log; touch $(TIMING_WORK)/corridor_extraction.failed; }; \
	done

endef

.PHONY: corridor-extraction
corridor-extraction:
	@mkdir -p $(TIMING_WORK) $(TIMING_REPORTS) $(CORRIDOR_EXTRACTION_WORK)
	@rm -f $(TIMING_WORK)/corridor_extraction.sections $(TIMING_WORK)/corridor_extraction.rows \
	    $(TIMING_WORK)/corridor_extraction.failed $(TIMING_WORK)/corridor_extraction.extraction \
	    $(CORRIDOR_EXTRACTION_WORK)/south_row.txt
	@echo "corridor_extraction: partition alone and under each south-row instance"
	@$(corridor_extraction_environment) $(CORRIDOR_EXTRACTOR) scripts/corridor_extraction.tcl \
	    > $(TIMING_WORK)/corridor_extraction.log 2>&1 || \
	    { grep -E '^(FAIL|Error)' $(TIMING_WORK)/corridor_extraction.log || tail -5 $(TIMING_WORK)/corridor_extraction.log; \
	      echo "corridor_extraction: FAIL, the extraction did not finish"; exit 1; }
	@cat $(TIMING_WORK)/corridor_extraction.extraction
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call corridor_extraction_step,$(mode),$(corner))))
	@cat $(TIMING_WORK)/corridor_extraction.rows $(TIMING_WORK)/corridor_extraction.extraction \
	    $(TIMING_WORK)/corridor_extraction.sections > $(TIMING_REPORTS)/corridor_extraction.txt 2>/dev/null; \
	cat $(TIMING_WORK)/corridor_extraction.rows 2>/dev/null; \
	if [ ! -s $(TIMING_WORK)/corridor_extraction.rows ]; then \
	    echo "corridor_extraction: FAIL, no session wrote a result"; exit 1; \
	fi; \
	if [ -e $(TIMING_WORK)/corridor_extraction.failed ]; then \
	    echo "corridor_extraction: FAIL, see $(TIMING_REPORTS)/corridor_extraction.txt"; exit 1; \
	fi; \
	echo "corridor_extraction: PASS, see $(TIMING_REPORTS)/corridor_extraction.txt"

# ---------------------------------------------------------------------------
# TopMetal1 density of the corridor
# ---------------------------------------------------------------------------

CORRIDOR_DENSITY_GDS    ?= $(BUILD)/handoff/acq_top.gds
CORRIDOR_DENSITY_DEF    ?= $(FLAT_TOP_DEF)
CORRIDOR_DENSITY_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CORRIDOR_PYTHON         ?= $(or $(PYTHON_EXE),python3)

.PHONY: corridor-density
corridor-density:
	@mkdir -p $(TIMING_REPORTS)
	@$(CORRIDOR_PYTHON) scripts/corridor_density.py $(CORRIDOR_DENSITY_GDS) $(CORRIDOR_DENSITY_DEF) \
	    --corridor "$(strip $(SUBBAND_CORRIDOR))" --partition acq_subband --layers $(CORRIDOR_DENSITY_LAYERS) \
	    > $(TIMING_REPORTS)/corridor_density.txt || { rm -f $(TIMING_REPORTS)/corridor_density.txt; exit 1; }
	@cat $(TIMING_REPORTS)/corridor_density.txt
