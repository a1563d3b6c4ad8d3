# ===========================================================================
# checks.mk : command ready proof of the surviving top mutant
# ===========================================================================

READY_WORK    := $(BUILD)/proof/ready
READY_JOB     := tests/proof/ready.sby
READY_TASKS   := top decoder bank product engine
READY_THREADS := 4
READY_BUDGET  := 1200

# ready_task FOLDER,JOB,TASK: one solver task, its status and verdict line
ready_task = timeout $(READY_BUDGET) sby -f $(2) -d $(1)/$(3) $(3) > $(1)/$(3).log 2>&1; \
             echo $$? > $(1)/$(3).status

# ---------------------------------------------------------------------------
# Proof on the design RTL
# ---------------------------------------------------------------------------

# Every task must end in a proof. The top's task proves the property under
# the other tasks' guarantees, which they prove on the decoder, the
# analysis bank, the product and the transform engine.
.PHONY: ready-proof
ready-proof:
	@rm -rf $(READY_WORK)/design && mkdir -p $(READY_WORK)/design
	@date +%s > $(READY_WORK)/design/start
	@printf '%s\n' $(READY_TASKS) | xargs -P $(READY_THREADS) -I '{}' \
	    sh -c '$(call ready_task,$(READY_WORK)/design,$(READY_JOB),{})'
	@failed=0; \
	for task in $(READY_TASKS); do \
	    log=$(READY_WORK)/design/$$task.log; \
	    if [ "$$(cat $(READY_WORK)/design/$$task.status)" = 0 ] && grep -q 'DONE (PASS, rc=0)' $$log; \
	        then echo "$$task: PASS"; \
	        else echo "$$task: no proof, see $$log"; failed=$$((failed + 1)); fi; \
	    grep -E 'summary: (successful proof|engine_0 .* returned)|failed assertion' $$log | sed 's/^.*summary: /    /' || true; \
	done; \
	echo "ready-proof: $$failed of $(words $(READY_TASKS)) tasks failed in $$(($$(date +%s) - $$(cat $(READY_WORK)/design/start))) s"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Faulty inputs
# ---------------------------------------------------------------------------

# Neither may end in a proof, and each must fail at the property itself:
# the property negated, refuted by a trace, and a relay copy whose ready
# copy reaches the sequencer a cycle late, whose induction step then ends
# in the property. A trace of the second lies deeper than 512 cycles,
# because the partition stores a block before it takes a hypothesis.
READY_BROKEN := $(READY_WORK)/broken
READY_LINE    = ${shell grep -n 'assert (!(command_valid' tests/proof/ready_property.sv | cut -d: -f1}

.PHONY: ready-proof-broken
ready-proof-broken:
	@rm -rf $(READY_BROKEN) && mkdir -p $(READY_BROKEN)/negated $(READY_BROKEN)/late/rtl
	@date +%s > $(READY_BROKEN)/start
	@sed -e 's/assert (!(command_valid/assert ((command_valid/' \
	    tests/proof/ready_property.sv > $(READY_BROKEN)/negated/ready_property.sv
	@sed -e 's|^tests/proof/ready_property.sv$$|$(READY_BROKEN)/negated/ready_property.sv|' \
	    $(READY_JOB) > $(READY_BROKEN)/negated/ready.sby
	@sed -e 's/^\(\s*\)ctl_ready       <= ctl_ready_in;/\1ctl_ready       <= ctl_ready_late;\n\1ctl_ready_late  <= ctl_ready_in;/' \
	     -e "s/^\(\s*\)ctl_ready       <= 1'b0;/&\n\1ctl_ready_late  <= 1'b0;/" \
	     -e 's/^\(\s*\)logic result_hold;/&\n\1logic ctl_ready_late;/' \
	    rtl/top/partition_relay.sv > $(READY_BROKEN)/late/rtl/partition_relay.sv
	@sed -e 's|^rtl/top/partition_relay.sv$$|$(READY_BROKEN)/late/rtl/partition_relay.sv|' \
	    $(READY_JOB) > $(READY_BROKEN)/late/ready.sby
	@for case in negated late; do \
	    ( $(call ready_task,$(READY_BROKEN)/$$case,$(READY_BROKEN)/$$case/ready.sby,top) ) & \
	done; wait
	@failed=0; \
	for case in negated late; do \
	    log=$(READY_BROKEN)/$$case/top.log; \
	    if [ "$$(cat $(READY_BROKEN)/$$case/top.status)" != 0 ] && ! grep -q 'DONE (PASS' $$log \
	        && grep -q 'failed assertion .*ready_property.sv:$(READY_LINE)\.' $$log; \
	        then echo "$$case: no proof, fails at the property as expected"; \
	        else echo "$$case: not failed at the property, see $$log"; failed=$$((failed + 1)); fi; \
	    grep -E 'summary: (engine_0 .* returned|  failed assertion)|DONE' $$log | sed 's/^.*\] //' || true; \
	done; \
	echo "ready-proof-broken: $$failed of 2 cases failed in $$(($$(date +%s) - $$(cat $(READY_BROKEN)/start))) s"; \
	test $$failed -eq 0
