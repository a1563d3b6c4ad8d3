# ===========================================================================
# checks.mk : partition checker runs on the RTL and faulty copies
# ===========================================================================

PARTITION_WORK   := $(BUILD)/ownchecks/partition
PARTITION_PERIOD := 8.5747
PARTITION_BENCH  := tb/acq_tb_pkg.sv tb/lane_agent.sv tb/report_sink.sv

comma := ,
open  := (

# partition_files BENCH,RTL: the files of the schedule bench (top) or of the
# partition bench (subband) on the RTL in folder RTL, with the checker
partition_files_top     = $(SIM_MODELS) $(patsubst rtl/%,$(1)/%,$(acq_top_SOURCES)) \
                          $(PARTITION_BENCH) tests/top/partition_checker.sv tests/top/schedule_tb.sv
partition_files_subband = $(SIM_MODELS) $(patsubst rtl/%,$(1)/%,$(acq_subband_SOURCES)) \
                          tests/top/partition_checker.sv tests/subband/subband_tb.sv
partition_top_top       = schedule_tb
partition_top_subband   = subband_tb

# partition_run NAME,BENCH,RTL,ARGS: one run, logged in NAME.log
define partition_run
	$(call write_list,$(PARTITION_WORK)/$(1)/files.f,$(call partition_files_$(2),$(3)))
	@$(call sim_four_state,$(PARTITION_WORK)/$(1)/files.f,$(partition_top_$(2)),1) \
	    $(4) +period_ns=$(PARTITION_PERIOD) > $(PARTITION_WORK)/$(1).log 2>&1; \
	echo $$? > $(PARTITION_WORK)/$(1).status

endef

# ---------------------------------------------------------------------------
# Design RTL
# ---------------------------------------------------------------------------

PARTITION_CASES := queue_k1 queue_k2

# Each run must pass with a summary from each of the four checkers.
.PHONY: partition-checker
partition-checker:
	@rm -rf $(PARTITION_WORK)/design && mkdir -p $(PARTITION_WORK)/design $(CHECKS_REPORTS)
	@date +%s > $(PARTITION_WORK)/design/start
	$(foreach case,$(PARTITION_CASES),$(call partition_run,design/$(case),top,rtl,+test=$(case)))
	@verdict=PASS; report=$(CHECKS_REPORTS)/partition_checker.txt; : > $$report; \
	for name in $(PARTITION_CASES); do \
	    log=$(PARTITION_WORK)/design/$$name.log; \
	    summaries=$$(grep -c -E '^partition checker [0-3]: ' $$log); \
	    if [ "$$(cat $(PARTITION_WORK)/design/$$name.status)" = 0 ] && grep -q '^BENCH PASS' $$log \
	        && [ "$$summaries" = 4 ] && ! grep -q -E 'BENCH FAIL|ERROR|Error|Assertion failed' $$log; then \
	        echo "$$name: BENCH PASS" >> $$report; \
	    else \
	        echo "$$name: failed with $$summaries checker summaries, see $$log" >> $$report; verdict=FAIL; \
	    fi; \
	    grep -E '^partition checker [0-3]: ' $$log | sed "s/^/$$name: /" >> $$report || true; \
	done; \
	cat $$report; \
	echo "partition-checker $$verdict in $$(($$(date +%s) - $$(cat $(PARTITION_WORK)/design/start))) s"; \
	test $$verdict = PASS

# ---------------------------------------------------------------------------
# Faulty copies
# ---------------------------------------------------------------------------

# partition_sed FILE,EXPRESSION,LINES: a substitution that must change
# exactly LINES lines of FILE
define partition_sed
	@sed -i -e "$(2)w $(1).changed" $(1)
	@changed=$$(wc -l < $(1).changed); rm -f $(1).changed; \
	if [ $$changed -ne $(3) ]; then \
	    echo "partition-checker-mutants FAIL: $(2) changed $$changed lines of $(1), not $(3)"; exit 1; \
	fi

endef

# partition_copy NAME: a copy of the RTL in NAME/rtl
define partition_copy
	@mkdir -p $(PARTITION_WORK)/mutants/$(1)
	@cp -r rtl $(PARTITION_WORK)/mutants/$(1)/rtl

endef

# The read-out count fault (mutant 0 of the top) is set in u_subband2
# alone through a parameter that is 1 by default, so that the partition
# bench's copy has it too.
MUTANT_READOUT = $(PARTITION_WORK)/mutants/readout/rtl
define partition_readout
	$(call partition_copy,readout)
	$(call partition_sed,$(MUTANT_READOUT)/subband/acq_subband.sv,s/parameter int BFLY_CYCLES = 1/&$(comma) parameter bit MUTANT = 1'b1/,1)
	$(call partition_sed,$(MUTANT_READOUT)/subband/acq_subband.sv,s/sb_control u_control $(open)/sb_control #(.MUTANT(MUTANT)) u_control $(open)/,1)
	$(call partition_sed,$(MUTANT_READOUT)/subband/sb_control.sv,s/^module sb_control $(open)/module sb_control #(parameter bit MUTANT = 1'b1) $(open)/,1)
	$(call partition_sed,$(MUTANT_READOUT)/subband/sb_control.sv,s/readout_done = stream_last & ~forward_job;/readout_done = stream_last \& (MUTANT ? forward_job : ~forward_job);/,1)
	$(call partition_sed,$(MUTANT_READOUT)/top/acq_top.sv,s/acq_subband u_subband\([013]\) $(open)/acq_subband #(.MUTANT(1'b0)) u_subband\1 $(open)/,3)
endef

# The command ready fault (mutant 103 of the top)
MUTANT_READY = $(PARTITION_WORK)/mutants/ready/rtl
define partition_ready
	$(call partition_copy,ready)
	$(call partition_sed,$(MUTANT_READY)/subband/acq_subband.sv,s/\.ready_taken     (command_ready_taken)/.ready_taken     (1'b1)/,1)
endef

# cfg_ready held low, and ctl_block_ready low while a lag word leaves
MUTANT_CONFIG = $(PARTITION_WORK)/mutants/config/rtl
define partition_config
	$(call partition_copy,config)
	$(call partition_sed,$(MUTANT_CONFIG)/subband/acq_subband.sv,s/cfg_ready           <= config_ready_next;/cfg_ready           <= 1'b0;/,1)
endef

MUTANT_BLOCK = $(PARTITION_WORK)/mutants/block/rtl
define partition_block
	$(call partition_copy,block)
	$(call partition_sed,$(MUTANT_BLOCK)/subband/acq_subband.sv,s/ctl_block_ready     <= block_ready;/ctl_block_ready     <= block_ready \& ~result_valid;/,1)
endef

# partition_caught NAME,PATTERN: the run's log holds the checker's error
# PATTERN, an extended regular expression
define partition_caught
	@log=$(PARTITION_WORK)/mutants/$(1).log; \
	found=$$(grep -m 1 -o -E 'partition checker [^ ]*$(2)' $$log); \
	if [ -n "$$found" ]; then result=caught; else result=MISSED; fi; \
	echo "$$result $(1): $${found:-no such checker error in $$log}" | tee -a $(PARTITION_WORK)/mutants/report.txt

endef

# Each copy must fail the checker with the named rule in every run listed.
# The command ready fault shows only where a hypothesis is offered while
# ctl_ready is low, which the partition bench's abort run does and the top
# never does.
.PHONY: partition-checker-mutants
partition-checker-mutants:
	@rm -rf $(PARTITION_WORK)/mutants && mkdir -p $(PARTITION_WORK)/mutants $(CHECKS_REPORTS)
	@date +%s > $(PARTITION_WORK)/mutants/start
	$(partition_readout)
	$(partition_ready)
	$(partition_config)
	$(partition_block)
	$(call partition_run,mutants/readout_queue_k1,top,$(MUTANT_READOUT),+test=queue_k1)
	$(call partition_run,mutants/readout_config,subband,$(MUTANT_READOUT),+test=config +seed=1)
	$(call partition_run,mutants/ready_abort,subband,$(MUTANT_READY),+test=abort)
	$(call partition_run,mutants/config_product,subband,$(MUTANT_CONFIG),+test=product +first=-64 +count=64 +issue=top)
	$(call partition_run,mutants/block_product,subband,$(MUTANT_BLOCK),+test=product +first=-64 +count=64 +issue=top)
	$(call partition_caught,readout_queue_k1,u_subband2\.u_partition_checker$(comma) cycle [0-9]+: ctl_ready is low with a block stored and at most one hypothesis held)
	$(call partition_caught,readout_config,$(comma) cycle [0-9]+: ctl_ready is low with a block stored and at most one hypothesis held)
	$(call partition_caught,ready_abort,$(comma) cycle [0-9]+: 5 hypotheses held$(comma) at most 4 allowed)
	$(call partition_caught,config_product,$(comma) cycle [0-9]+: cfg_ready is low in the first cycle after the release)
	$(call partition_caught,block_product,$(comma) cycle [0-9]+: ctl_block_ready is low while a hypothesis is held)
	@cp $(PARTITION_WORK)/mutants/report.txt $(CHECKS_REPORTS)/partition_checker_mutants.txt
	@missed=$$(grep -c '^MISSED' $(PARTITION_WORK)/mutants/report.txt); \
	caught=$$(grep -c '^caught' $(PARTITION_WORK)/mutants/report.txt); \
	echo "partition-checker-mutants: $$caught caught, $$missed missed in $$(($$(date +%s) - $$(cat $(PARTITION_WORK)/mutants/start))) s"; \
	test $$missed -eq 0 -a $$caught -eq 5
