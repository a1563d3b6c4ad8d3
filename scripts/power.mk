# ===========================================================================
# power.mk : power tables by unit, class and workload phase
# ===========================================================================

POWER_RUN_SUBBAND ?= $(BUILD)/signoff/acq_subband_lp
POWER_RUN_TOP     ?= $(BUILD)/signoff/acq_top_lp
POWER_WORK        ?= $(BUILD)/power
POWER_REPORTS     ?= $(BUILD)/reports
POWER_THREADS     ?= 1
POWER_STA         ?= sta -exit -no_init -threads $(POWER_THREADS)
POWER_CELLS       ?= $(FLAT_CELLS_typ)
POWER_PHASES      := whole k1 k2 k2_wait
POWER_SCOPE_TOP   := acq_tb/dut
POWER_SCOPE_SUBBAND  = $(foreach instance,$(FLAT_BLOCK_INSTANCES),acq_tb/dut/$(instance))

power_table = python3 scripts/power_table.py $(POWER_RUN_SUBBAND) $(POWER_RUN_TOP) --liberty $(POWER_CELLS)

# ---------------------------------------------------------------------------
# Sign-off's whole workload
# ---------------------------------------------------------------------------

.PHONY: power-table
power-table:
	@mkdir -p $(POWER_REPORTS) $(POWER_WORK)
	$(power_table) --out $(POWER_REPORTS)/power_table.rst --json $(POWER_WORK)/power_table.json
	@echo "power-table: see $(POWER_REPORTS)/power_table.rst"

# ---------------------------------------------------------------------------
# Phases of the workload
# ---------------------------------------------------------------------------

# The RTL run finds each phase's times from the probes. The netlists run
# cycle for cycle with the RTL, so the same times bound their activity.
POWER_BENCH = tb/acq_tb_pkg.sv tb/lane_agent.sv tb/report_sink.sv tb/acq_tb.sv tests/power/power_window.sv
POWER_PLUSARGS = +test=workload +period_ns=8.5747

$(POWER_WORK)/rtl/run.log: $(acq_top_SOURCES) $(POWER_BENCH) tests/power/power_phase_probe.sv
	$(call write_list,$(@D)/files.f,$(SIM_MODELS) $(acq_top_SOURCES) $(POWER_BENCH) tests/power/power_phase_probe.sv)
	@echo "workload of the RTL with the phase probes"
	@$(call sim_four_state,$(@D)/files.f,acq_tb,1) $(POWER_PLUSARGS) > $@.new 2>&1
	@grep -q '^BENCH PASS' $@.new || { tail -5 $@.new; echo "FAIL the RTL workload, see $@.new"; exit 1; }
	@mv $@.new $@

$(POWER_WORK)/windows.json: $(POWER_WORK)/rtl/run.log
	python3 scripts/power_windows.py $< --json $@ \
	    --end-ns $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["workload_ns"])' $(POWER_RUN_TOP)/report.json)

# A phase runs the netlists from its start and ends at its stop.
$(POWER_WORK)/%/activity.saif: $(POWER_WORK)/windows.json $(POWER_RUN_TOP)/layout/final.v $(POWER_RUN_SUBBAND)/layout/final.v
	$(call write_list,$(@D)/files.f,$(SIM_MODELS) $(POWER_RUN_TOP)/layout/final.v $(POWER_RUN_SUBBAND)/layout/final.v $(POWER_BENCH))
	@read start stop < <(python3 scripts/power_windows.py --json $< --phase $*) && \
	echo "workload of the netlists, phase $*, from $$start ps to $${stop:-the end} ns" && \
	$(call sim_activity,$(@D)/files.f,acq_tb,1,$@.new,acq_tb.dut,$$start) $(POWER_PLUSARGS) \
	    $${stop:++power_stop_ns=$$stop} > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }
	@grep '^POWER start' $(@D)/run.log > $(@D)/starts.txt; \
	grep '^POWER start' $(POWER_WORK)/rtl/run.log | head -n $$(wc -l < $(@D)/starts.txt) | cmp -s - $(@D)/starts.txt || \
	    { echo "FAIL phase $*: the netlists start the dwells in other cycles than the RTL"; exit 1; }
	@mv $@.new $@

# Sign-off's power reads the port loads and drivers and no clocks, so the
# phases do too, and their whole workload gives sign-off's figure. With
# the clocks (POWER_CONSTRAINTS="mode.sdc ports.sdc") the partition reads
# about 4% more, from the slews that the clocks give.
POWER_CONSTRAINTS ?= ports.sdc

power_window = POWER_LIBERTY="$(POWER_CELLS) $(wildcard $(2)/power/*.lib)" \
    POWER_NETLIST=$(2)/layout/final.v POWER_TOP=$(1) \
    POWER_SPEF=$(2)/parasitics/$(FLAT_EXTRACTION_typ).spef \
    POWER_SDC="$(addprefix $(2)/power/,$(POWER_CONSTRAINTS))" \
    POWER_SAIF=$(3) POWER_SCOPES="$(4)" POWER_OUT=$(5)

$(POWER_WORK)/%/acq_subband.tsv: $(POWER_WORK)/%/activity.saif
	@$(call power_window,acq_subband,$(POWER_RUN_SUBBAND),$<,$(POWER_SCOPE_SUBBAND),$@.new) \
	    $(POWER_STA) scripts/power_window.tcl > $(@D)/acq_subband.log 2>&1 || { tail -5 $(@D)/acq_subband.log; exit 1; }
	@grep '^POWER' $(@D)/acq_subband.log
	@mv $@.new $@

$(POWER_WORK)/%/acq_top.tsv: $(POWER_WORK)/%/activity.saif
	@$(call power_window,acq_top,$(POWER_RUN_TOP),$<,$(POWER_SCOPE_TOP),$@.new) \
	    $(POWER_STA) scripts/power_window.tcl > $(@D)/acq_top.log 2>&1 || { tail -5 $(@D)/acq_top.log; exit 1; }
	@grep '^POWER' $(@D)/acq_top.log
	@mv $@.new $@

.PRECIOUS: $(POWER_WORK)/%/activity.saif $(POWER_WORK)/%/acq_subband.tsv $(POWER_WORK)/%/acq_top.tsv

.PHONY: power-phases
power-phases: $(foreach phase,$(POWER_PHASES),$(POWER_WORK)/$(phase)/acq_subband.tsv $(POWER_WORK)/$(phase)/acq_top.tsv)
	@mkdir -p $(POWER_REPORTS) $(POWER_WORK)
	$(power_table) --windows $(POWER_WORK)/windows.json --window-dir $(POWER_WORK) \
	    $(foreach scope,$(POWER_SCOPE_SUBBAND),--scope acq_subband=$(scope)) --scope acq_top=$(POWER_SCOPE_TOP) \
	    --out $(POWER_REPORTS)/power_phases.rst --json $(POWER_WORK)/power_phases.json
	@echo "power-phases: see $(POWER_REPORTS)/power_phases.rst"

# Both tables of a build, the phases' netlist runs side by side
POWER_JOBS ?= 4

.PHONY: power-measure
power-measure: power-table
	$(MAKE) --no-print-directory -j $(POWER_JOBS) power-phases
