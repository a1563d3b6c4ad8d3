# ===========================================================================
# synth.mk : synthesis commands for gatesyn
# ===========================================================================

SYNTH_TOOL    := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_FILES   := $(SYNTH_SCRIPT) tools/synth.mk

# synthesize LEVEL: netlist, hints and reports into the target's folder
define synthesize
	@mkdir -p $(@D)
	@echo "synthesis of $(1)"
	@$(SYNTH_TOOL) $(SYNTH_SCRIPT) \
	    top        $(1) \
	    out        $(@D) \
	    threads    $(SYNTH_THREADS) \
	    effort     $(SYNTH_EFFORT) \
	    libs       "$($(1)_LIBS)" \
	    tech_lef   $(TECH_LEF) \
	    dont_use   "$(SYNTH_DONT_USE)" \
	    clock_gate $(SYNTH_CLOCK_GATE) \
	    blackbox   "$($(1)_BLACKBOX)" \
	    resets     "$($(1)_RESETS)" \
	    sources    "$($(1)_SOURCES)" \
	    sdc        $($(1)_SDC) \
	    sdc_dir    $(SIGNOFF_HOME) \
	    derate     $(or $($(1)_SYNTH_DERATE),1.10) \
	    > $(@D)/synth.log 2>&1 \
	    || { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -E "^(ERROR|Warning: \[SDC|Note: \[FLOW-04[0-2]\]|Note: \[SEQ-011\])" $(@D)/synth.log || true
endef
