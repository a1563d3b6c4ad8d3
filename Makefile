# ===========================================================================
# Makefile : synthesis, layout, checks and sign-off of Moissanite-ACQ
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD        := build
SIGNOFF_HOME := /opt/signoff

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF     := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
sram_slow     = $(KIT_REF)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# packages first, then the modules in name order
rtl_files = $(sort $(wildcard rtl/$(1)/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(sort $(wildcard rtl/$(1)/*.sv)))

# partition
acq_subband_SOURCES   = $(call rtl_files,common) $(call rtl_files,subband)
acq_subband_MACROS   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
acq_subband_LIBS      = $(STDCELL_SLOW) $(foreach macro,$(acq_subband_MACROS),$(call sram_slow,$(macro)))
acq_subband_SDC       = $(firstword $(wildcard constraints/acq_subband/flow.sdc) constraints/acq_subband/func.sdc)
acq_subband_RESETS   := core_rst_n
acq_subband_CLOCKS   := core_clk
acq_subband_BLACKBOX :=
acq_subband_ESTIMATE := 15000

# The datapath under the top's corridor also carries the coupling bound
# of the corridor's TopMetal1 wires (specification, section 7.2), about
# 1 ns on its longest multiply, so its late paths are timed 12% longer.
acq_subband_SYNTH_DERATE := 1.22

# top
# The partition is a black box. Once its slow timing view has been built,
# the top is timed against it.
SUBBAND_VIEW_LIB ?= $(BUILD)/views/acq_subband_slow.lib

acq_top_SOURCES   = $(call rtl_files,common) $(call rtl_files,subband) $(call rtl_files,top)
acq_top_MACROS   := RM_IHPSG13_1P_512x32_c2_bm_bist
acq_top_LIBS      = $(STDCELL_SLOW) $(wildcard $(SUBBAND_VIEW_LIB)) \
                    $(foreach macro,$(acq_top_MACROS),$(call sram_slow,$(macro)))
acq_top_SDC       = $(firstword $(wildcard constraints/acq_top/flow.sdc) constraints/acq_top/func.sdc)
acq_top_RESETS   := core_rst_n l1_rst_n l5_rst_n
acq_top_CLOCKS   := core_clk l1_fclk l5_fclk
acq_top_BLACKBOX := acq_subband
acq_top_ESTIMATE := 14000

# ---------------------------------------------------------------------------
# Synthesis settings
# ---------------------------------------------------------------------------

SYNTH_THREADS    := 4
SYNTH_EFFORT     := medium
SYNTH_CLOCK_GATE := sg13g2_slgcp_1

# Pads, scan flops, delay cells and latches are left to the layout flow,
# lgcp_1 has no test enable, and sighold and dfrbp_2 are barred as in the
# kit's own flow.
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 \
                  sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*

# ---------------------------------------------------------------------------
# Equivalence settings
# ---------------------------------------------------------------------------

EQUIV_THREADS := 4
EQUIV_BUDGET  := 900
SCAN_OUTPUTS  := scan_out

# The top's proof takes seconds. A shorter budget makes a faulty netlist
# fail within a CI step instead of searching for 15 minutes.
acq_top_EQUIV_BUDGET := 240

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# stamp FILES,SETTINGS: the target holds a hash of the files' content and
# the settings, and is rewritten only when that hash changes, so a stage
# behind it reruns on a change of content, not of dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# Tools and layout
# ---------------------------------------------------------------------------

include $(sort $(wildcard tools/*.mk))
-include flow/layout.mk
-include flow/fill.mk
include tests/sim/checks.mk
include tests/top/checks.mk
include tests/proof/checks.mk
include tests/diff/checks.mk
include tests/handoff/checks.mk
include scripts/timing.mk
include scripts/power.mk

# layout names, unless flow/layout.mk gives its own
PLACE_SUBBAND       ?= place-subband
VIEWS_SUBBAND       ?= views-subband
CHECK_FLOORPLAN     ?= check-floorplan
LAYOUT_SUBBAND      ?= layout-subband views-subband
LAYOUT_TOP          ?= layout-top
SIGNOFF_SCRIPTS     ?= check-floorplan-subband check-floorplan-top xcheck-final \
                       ready-queue-final track-latency-final scan-flush-subband scan-flush-top \
                       flat-timing clock-skew lane-skew clock-slew scan-enable-proof \
                       corridor-coupling bank-order schedule-checks
SUBBAND_PLACED_ODB  ?= $(BUILD)/flow/acq_subband/placed.odb
SUBBAND_PLACED_DEF  ?= $(BUILD)/flow/acq_subband/placed.def

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_SETTINGS = $(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE) $(SYNTH_DONT_USE) $(acq_subband_SYNTH_DERATE)

$(BUILD)/synth/%/inputs.sha: FORCE
	$(call stamp,$($*_SOURCES) $($*_SDC) $($*_LIBS) $(TECH_LEF) $(SYNTH_FILES),$(SYNTH_SETTINGS) $($*_BLACKBOX) $($*_RESETS))

$(BUILD)/synth/acq_subband/acq_subband.v: $(BUILD)/synth/acq_subband/inputs.sha
	$(call synthesize,acq_subband)

$(BUILD)/synth/acq_top/acq_top.v: $(BUILD)/synth/acq_top/inputs.sha
	$(call synthesize,acq_top)

.PHONY: synth synth-subband synth-top cells
synth: synth-subband synth-top
synth-subband: $(BUILD)/synth/acq_subband/acq_subband.v
synth-top: $(BUILD)/synth/acq_top/acq_top.v

cells: synth
	@python3 scripts/cell_count.py \
	    --level acq_subband $(BUILD)/synth/acq_subband/acq_subband.v $(acq_subband_ESTIMATE) \
	    --level acq_top $(BUILD)/synth/acq_top/acq_top.v $(acq_top_ESTIMATE) \
	    --parameter rtl/subband/acq_subband.sv BFLY_CYCLES \
	    --liberty $(STDCELL_SLOW) \
	              $(foreach macro,$(acq_subband_MACROS) $(acq_top_MACROS),$(call sram_slow,$(macro))) \
	    | tee $(BUILD)/synth/cells.txt

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The synthesized netlist keeps its scan ports, tied as in the RTL. The
# placed netlist has stitched chains, so its scan outputs are taken off
# both designs.
EQUIV_SETTINGS = $(EQUIV_VERSION) $(EQUIV_BUDGET) $(acq_subband_CLOCKS)
EQUIV_SUBBAND  = $(BUILD)/eq/acq_subband

$(EQUIV_SUBBAND)/synth/inputs.sha: $(BUILD)/synth/acq_subband/acq_subband.v FORCE
	$(call stamp,$< $(acq_subband_SOURCES) $(EQUIV_FILES),$(EQUIV_SETTINGS))

$(EQUIV_SUBBAND)/synth/passed: $(EQUIV_SUBBAND)/synth/inputs.sha
	@rm -rf $(@D)/in
	$(call write_reference,acq_subband,$(@D)/in/ref.v,)
	@cp $(BUILD)/synth/acq_subband/acq_subband.v $(@D)/in/net.v
	@cp -r $(BUILD)/synth/acq_subband/hints $(@D)/in/hints
	$(call prove_equal,acq_subband,$(@D))
	@touch $@

$(EQUIV_SUBBAND)/place/inputs.sha: $(BUILD)/synth/acq_subband/acq_subband.v FORCE
	$(call stamp,$< $(acq_subband_SOURCES) $(SUBBAND_PLACED_ODB) $(EQUIV_FILES),$(EQUIV_SETTINGS) $(SCAN_OUTPUTS))

$(EQUIV_SUBBAND)/place/passed: $(EQUIV_SUBBAND)/place/inputs.sha
	@rm -rf $(@D)/in
	$(call write_reference,acq_subband,$(@D)/in/ref.v,$(SCAN_OUTPUTS))
	$(call write_placed_netlist,$(SUBBAND_PLACED_ODB),$(@D)/in/net.v,$(SCAN_OUTPUTS))
	@cp -r $(BUILD)/synth/acq_subband/hints $(@D)/in/hints
	$(call prove_equal,acq_subband,$(@D))
	@touch $@

# The top is proved with the partition as a black box, which the
# partition's own proof covers.
EQUIV_TOP = $(BUILD)/eq/acq_top

$(EQUIV_TOP)/synth/inputs.sha: $(BUILD)/synth/acq_top/acq_top.v FORCE
	$(call stamp,$< $(acq_top_SOURCES) $(acq_top_LIBS) $(EQUIV_FILES),$(EQUIV_VERSION) $(acq_top_EQUIV_BUDGET) $(acq_top_CLOCKS))

$(EQUIV_TOP)/synth/passed: $(EQUIV_TOP)/synth/inputs.sha
	@rm -rf $(@D)/in
	$(call write_reference,acq_top,$(@D)/in/ref.v,)
	@cp $(BUILD)/synth/acq_top/acq_top.v $(@D)/in/net.v
	@cp -r $(BUILD)/synth/acq_top/hints $(@D)/in/hints
	$(call prove_equal,acq_top,$(@D))
	@touch $@

.PHONY: eq-subband eq-subband-placed eq-top
eq-subband: $(EQUIV_SUBBAND)/synth/passed
eq-subband-placed: $(EQUIV_SUBBAND)/place/passed
eq-top: $(EQUIV_TOP)/synth/passed

# Release 2.2's surviving top mutant, the east relay's L1 strobe without
# reset, proved harmless at track_path. MUTANT_RELAY takes another relay
# instead. The relays now clear their strobes from the lane's run flag and
# the mutant is no longer drawn, so the proof runs at release 2.2's commit
# (afa68bd) only and is no step of CI or the sign-off.
.PHONY: mutant-proof
mutant-proof:
	$(call prove_relay_mutant,$(BUILD)/eq/mutants,$(or $(MUTANT_RELAY),u_relay_east),u_relay_west u_port)

# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------

.PHONY: bench early-subband early-top signoff-subband signoff-top
# Coverage and mutants join the bench once it passes, so that CI fails on
# either.
bench:
	signoff run signoff/acq_top_lp.toml --only lock,design,bench,coverage,mutants -j 8 \
	    --out $(BUILD)/signoff/acq_top_lp.function

early-subband:
	signoff run signoff/acq_subband_lp.toml --early $(SUBBAND_PLACED_DEF)

early-top: synth-top
	signoff run signoff/acq_top_lp.toml --early $(BUILD)/synth/acq_top/acq_top.v \
	    $(if $(EARLY_TOP_VIEWS),-D views=$(EARLY_TOP_VIEWS))

# CI does not route the partition, so the top's early run reads views of
# the placed partition.
early-top-ci:
	$(MAKE) early-top EARLY_TOP_VIEWS=build/views_placed

# SIGNOFF_FLAGS=--release makes both runs release runs.
SIGNOFF_FLAGS ?=

signoff-subband:
	signoff run signoff/acq_subband_lp.toml $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/acq_top_lp.toml $(SIGNOFF_FLAGS)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# run_steps NAME,TARGETS: each target runs even when an earlier one failed,
# and the last line counts them. A target that needs a failed one fails too.
define run_steps
	@passed=0; failed=0; \
	for step in $(2); do \
	    echo "=== $$step"; \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "=== $$step $$result in $$((SECONDS - start)) s"; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# The top is timed against the views of the placed partition.
CI_STEPS = bench bank-order schedule-checks ready-queue diff-sim diff-sim-broken gate-check gate-check-late \
           partition-checker partition-checker-mutants \
           eq-subband $(PLACE_SUBBAND) eq-subband-placed early-subband \
           views-subband-placed early-top-ci eq-top ready-proof ready-proof-broken $(CHECK_FLOORPLAN)

.PHONY: ci
ci:
	$(call run_steps,ci,$(CI_STEPS))

# ---------------------------------------------------------------------------
# Full sign-off from a clean checkout
# ---------------------------------------------------------------------------

# Both levels are built to GDS first. The partition is then signed off
# ahead of the top, because the top's check of its levels reads that run.
# The hand-off views are written from the fill's extraction, the timing
# with fill then reads their constraints, and the read-back holds the
# views to its port slacks. The power tables by unit, class and workload
# phase come last.
SIGNOFF_STEPS = power-sources eq-subband eq-top ready-proof signoff-subband signoff-top fill-check fill-tests fill-extract \
                views-top fill-timing handoff-check handoff-check-broken merged-drc fill-gds fill-density \
                $(SIGNOFF_SCRIPTS) power-measure

.PHONY: signoff
signoff:
	$(MAKE) synth-subband
	$(MAKE) $(LAYOUT_SUBBAND)
	$(MAKE) synth-top
	$(MAKE) $(LAYOUT_TOP)
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

# ---------------------------------------------------------------------------
# Models and test cases
# ---------------------------------------------------------------------------

.PHONY: model cases
model:
	python3 model/acq_model.py --selftest

cases:
	python3 model/make_cases.py
	python3 model/make_subband_cases.py
