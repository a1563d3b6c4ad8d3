# ===========================================================================
# checks.mk : four-state, tracking latency and scan shift checks
# ===========================================================================

CHECKS_BUILD   := $(BUILD)/ownchecks
CHECKS_REPORTS := $(BUILD)/reports

# ---------------------------------------------------------------------------
# Design files
# ---------------------------------------------------------------------------

SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# NETLIST empty: the RTL of acq_top. Otherwise the netlist files, for the
# top its own and the partition's.
NETLIST ?=
DESIGN_FILES = $(SIM_MODELS) $(if $(strip $(NETLIST)),$(NETLIST),$(acq_top_SOURCES))

# write_list FILE,FILES: one file a line
define write_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1)
endef

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------

XCHECK_ARGS ?=

.PHONY: xcheck
xcheck:
	$(call write_list,$(CHECKS_BUILD)/xcheck/files.f,$(DESIGN_FILES) tests/sim/xcheck_tb.sv)
	@mkdir -p $(CHECKS_REPORTS)
	@echo "four-state reset check of $(if $(strip $(NETLIST)),$(NETLIST),the RTL)"
	@$(call sim_four_state,$(CHECKS_BUILD)/xcheck/files.f,xcheck_tb,1) $(XCHECK_ARGS) \
	    > $(CHECKS_BUILD)/xcheck/run.log 2>&1; \
	status=$$?; \
	sed -n '/^output /,/XCHECK/p' $(CHECKS_BUILD)/xcheck/run.log | tee $(CHECKS_REPORTS)/xcheck.txt; \
	grep -E '^X |ERROR' $(CHECKS_BUILD)/xcheck/run.log || true; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECKS_REPORTS)/xcheck.txt

# ---------------------------------------------------------------------------
# Command ready against owed reports
# ---------------------------------------------------------------------------

READY_ARGS ?=

.PHONY: ready-queue
ready-queue:
	$(call write_list,$(CHECKS_BUILD)/ready/files.f,$(DESIGN_FILES) tests/sim/ready_queue_tb.sv)
	@mkdir -p $(CHECKS_REPORTS)
	@echo "command ready check of $(if $(strip $(NETLIST)),$(NETLIST),the RTL)"
	@$(call sim_four_state,$(CHECKS_BUILD)/ready/files.f,ready_queue_tb,1) $(READY_ARGS) \
	    > $(CHECKS_BUILD)/ready/run.log 2>&1; \
	status=$$?; \
	sed -n '/^held: /,/^READY QUEUE/p' $(CHECKS_BUILD)/ready/run.log | tee $(CHECKS_REPORTS)/ready_queue.txt; \
	grep -E '^ERROR' $(CHECKS_BUILD)/ready/run.log || true; \
	test $$status -eq 0 && grep -q '^READY QUEUE PASS' $(CHECKS_REPORTS)/ready_queue.txt

# ---------------------------------------------------------------------------
# Tracking latency at several lane clock phases
# ---------------------------------------------------------------------------

TRACK_ARGS ?=

# The read probe names RTL signals, so it runs on the RTL alone.
TRACK_PROBE = $(if $(strip $(NETLIST)),,tests/sim/read_probe.sv)

.PHONY: track-latency
track-latency:
	$(call write_list,$(CHECKS_BUILD)/track/files.f,$(DESIGN_FILES) $(TRACK_PROBE) tests/sim/track_latency_tb.sv)
	@mkdir -p $(CHECKS_REPORTS)
	@python3 scripts/track_latency.py \
	    --command "$(call sim_four_state,$(CHECKS_BUILD)/track/files.f,track_latency_tb,1)" \
	    --work $(CHECKS_BUILD)/track \
	    --report $(CHECKS_REPORTS)/track_latency.txt \
	    $(if $(strip $(NETLIST)),--netlist) $(TRACK_ARGS)

# ---------------------------------------------------------------------------
# Scan shift flush of a stitched netlist
# ---------------------------------------------------------------------------

LEVEL      ?= acq_subband
SCAN_ARGS  ?=
level_netlist = $(BUILD)/flow/$(1)/results/ihp-sg13g2/$(1)/base/6_final.v

# The top's netlist needs the partition's beside it.
SCAN_NETLIST_acq_subband = $(call level_netlist,acq_subband)
SCAN_NETLIST_acq_top     = $(call level_netlist,acq_top) $(call level_netlist,acq_subband)
SCAN_NETLIST             = $(or $(strip $(NETLIST)),$(SCAN_NETLIST_$(LEVEL)))
SCAN_WORK                = $(CHECKS_BUILD)/scan/$(LEVEL)

.PHONY: scan-flush
scan-flush:
	$(call write_list,$(SCAN_WORK)/files.f,$(SIM_MODELS) $(SCAN_NETLIST) $(SCAN_WORK)/scan_dut.sv tests/sim/scan_flush_tb.sv)
	@python3 scripts/scan_flush.py \
	    --command "$(call sim_four_state,$(SCAN_WORK)/files.f,scan_flush_tb,1)" \
	    --level $(LEVEL) \
	    --netlist $(SCAN_NETLIST) \
	    --library $(SIM_MODELS) \
	    --wrapper $(SCAN_WORK)/scan_dut.sv \
	    --report $(CHECKS_REPORTS)/scan_flush_$(LEVEL).txt \
	    $(SCAN_ARGS)

# ---------------------------------------------------------------------------
# Transform bank and spectrum accesses of the partition
# ---------------------------------------------------------------------------

BANK_ARGS ?=
BANK_WORK  = $(CHECKS_BUILD)/bank

# The probes name the SRAM wrappers, so the check runs on the RTL alone. A
# failing bench is reported beside the order, which the script judges.
.PHONY: bank-order
bank-order:
	$(call write_list,$(BANK_WORK)/files.f,$(SIM_MODELS) $(acq_subband_SOURCES) tests/subband/subband_tb.sv tests/sim/bank_probe.sv)
	@mkdir -p $(CHECKS_REPORTS)
	@echo "bank order check of the partition RTL"
	@$(call sim_four_state,$(BANK_WORK)/files.f,subband_tb,1) +test=bank \
	    > $(BANK_WORK)/run.log 2>&1; \
	status=$$?; \
	python3 tests/sim/bank_order.py $(BANK_WORK)/run.log \
	    --report $(CHECKS_REPORTS)/bank_order.txt $(BANK_ARGS) && test $$status -eq 0

# ---------------------------------------------------------------------------
# The same checks on the final netlists, for make signoff
# ---------------------------------------------------------------------------

FINAL_NETLISTS = $(call level_netlist,acq_top) $(call level_netlist,acq_subband)

.PHONY: xcheck-final track-latency-final ready-queue-final scan-flush-subband scan-flush-top
xcheck-final:
	$(MAKE) xcheck NETLIST="$(FINAL_NETLISTS)"

ready-queue-final:
	$(MAKE) ready-queue NETLIST="$(FINAL_NETLISTS)"

track-latency-final:
	$(MAKE) track-latency NETLIST="$(FINAL_NETLISTS)"

scan-flush-subband:
	$(MAKE) scan-flush LEVEL=acq_subband

scan-flush-top:
	$(MAKE) scan-flush LEVEL=acq_top

# ---------------------------------------------------------------------------
# Full-rate schedule at the top level
# ---------------------------------------------------------------------------

SCHEDULE_ARGS ?=
SCHEDULE_WORK  = $(CHECKS_BUILD)/schedule
SCHEDULE_FILES = $(SIM_MODELS) $(acq_top_SOURCES) \
                 tb/acq_tb_pkg.sv tb/lane_agent.sv tb/report_sink.sv \
                 tests/sim/schedule_probe_pkg.sv tests/sim/schedule_bank_probe.sv \
                 tests/sim/schedule_partition_probe.sv tests/top/schedule_tb.sv

# The probes name the SRAM wrapper and the partition, so these checks run
# on the RTL alone. A case runs once for all the targets that read its log.
$(SCHEDULE_WORK)/%.log: FORCE
	$(call write_list,$(SCHEDULE_WORK)/$*/files.f,$(SCHEDULE_FILES))
	@echo "schedule bench, case $*, with the probes"
	@$(call sim_four_state,$(SCHEDULE_WORK)/$*/files.f,schedule_tb,1) \
	    +test=$* +probe_case=$* +period_ns=8.5747 $(SCHEDULE_ARGS) > $@ 2>&1 || true

# schedule_verdict TARGET,LINES,CASES: passes when every case's bench
# passes and its log holds each of LINES with PASS
define schedule_verdict
	@mkdir -p $(CHECKS_REPORTS)
	@verdict=PASS; report=$(CHECKS_REPORTS)/$(1).txt; : > $$report; \
	for name in $(3); do \
	    log=$(SCHEDULE_WORK)/$$name.log; \
	    for line in $(2); do \
	        found=$$(grep -h -E "^$${line//_/ } (PASS|FAIL)" $$log | tail -n 1); \
	        echo "$$name: $${found:-$${line//_/ } missing}" >> $$report; \
	        case "$$found" in "$${line//_/ } PASS"*) ;; *) verdict=FAIL ;; esac; \
	    done; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error|Error:|Assertion failed' $$log; then \
	        echo "$$name: BENCH PASS" >> $$report; \
	    else \
	        echo "$$name: bench failed, see $$log" >> $$report; verdict=FAIL; \
	    fi; \
	done; \
	echo "$(1) $$verdict ($$report)"; \
	test $$verdict = PASS
endef

.PHONY: bank-map scan-margin capture-queue schedule-checks
bank-map: $(SCHEDULE_WORK)/queue_k1.log $(SCHEDULE_WORK)/queue_k2.log
	$(call schedule_verdict,bank-map,BANK_MAP,queue_k1 queue_k2)

scan-margin: $(SCHEDULE_WORK)/queue_k1.log
	$(call schedule_verdict,scan-margin,SCAN_MARGIN CAPTURE_QUEUE,queue_k1)

capture-queue: $(SCHEDULE_WORK)/queue_k2.log
	$(call schedule_verdict,capture-queue,CAPTURE_QUEUE,queue_k2)

schedule-checks: bank-map scan-margin capture-queue

# ---------------------------------------------------------------------------
# Clock gate enables
# ---------------------------------------------------------------------------

GATE_WORK      = $(CHECKS_BUILD)/gates
GATE_LATE_WORK = $(CHECKS_BUILD)/gates_late
GATE_LATE_RTL  = $(GATE_LATE_WORK)/rtl

# The locked bench's runs and the partition's own runs with the enable
# checkers bound, and a shift run through every gate.
.PHONY: gate-check gate-check-late
gate-check:
	@mkdir -p $(CHECKS_REPORTS)
	bash tests/sim/gate_check.sh rtl $(GATE_WORK) | tee $(CHECKS_REPORTS)/gate_check.txt

# The same check on a copy of the RTL whose peak-finder scan gate opens one
# cycle late passes only when the checker reports the lost loads.
gate-check-late:
	@rm -rf $(GATE_LATE_WORK)
	@mkdir -p $(GATE_LATE_WORK) $(CHECKS_REPORTS)
	@cp -r rtl $(GATE_LATE_RTL)
	@python3 tests/sim/gate_late.py $(GATE_LATE_RTL)/top/peak_finder.sv u_scan_gate
	@RUNS=1 bash tests/sim/gate_check.sh $(GATE_LATE_RTL) $(GATE_LATE_WORK) top \
	    > $(GATE_LATE_WORK)/run.txt 2>&1 || true
	@cat $(GATE_LATE_WORK)/run.txt | tee $(CHECKS_REPORTS)/gate_check_late.txt
	@if [ "$$(cat $(GATE_LATE_WORK)/late_runs 2>/dev/null || echo 0)" -gt 0 ]; then \
	    echo "gate-check-late PASS: the late enable was caught"; \
	else \
	    echo "gate-check-late FAIL: the late enable went unseen"; exit 1; \
	fi
