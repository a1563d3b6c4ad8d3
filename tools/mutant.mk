# ===========================================================================
# mutant.mk : equivalence of relay strobe mutants of track_path
# ===========================================================================

MUTANT_JOB     := tools/eqcheck/mutant_reset.yaml
MUTANT_PATCH   := tests/top/unreset_strobe.py
MUTANT_THREADS := 2
MUTANT_BUDGET  := 120

# sources of track_path, and of a copy with one relay's L1 strobe unreset
MUTANT_DESIGN  := rtl/common/reset_sync.sv rtl/top/track_relay.sv rtl/top/track_path.sv
mutant_sources  = rtl/common/reset_sync.sv rtl/top/track_relay.sv \
                  $(1)/rtl/$(2)/track_relay_unreset.sv $(1)/rtl/$(2)/track_path.sv

define newline


endef

# mutant_reference FOLDER,NAME,SOURCES: word-level reference in FOLDER/in
define mutant_reference
	@$(SYNTH_TOOL) ref --top track_path \
	    --findings $(1)/in/$(2).v.findings \
	    -o $(1)/in/$(2).v $(3) \
	    > $(1)/in/$(2).v.log 2>&1 \
	    || { tail -n 40 $(1)/in/$(2).v.log; exit 1; }
endef

# mutant_netlist FOLDER,RELAY: patched copy and its gate netlist
define mutant_netlist
	@python3 $(MUTANT_PATCH) --rtl rtl --relay $(2) --out $(1)/rtl/$(2)
	@$(SYNTH_TOOL) --top track_path --lib $(STDCELL_SLOW) --lef $(TECH_LEF) \
	    --threads $(MUTANT_THREADS) --same-polarity \
	    -o $(1)/in/$(2)_net.v $(call mutant_sources,$(1),$(2)) \
	    > $(1)/in/$(2)_net.v.log 2>&1 \
	    || { tail -n 40 $(1)/in/$(2)_net.v.log; exit 1; }
endef

# mutant_job FOLDER,NAME,GOLDEN,CANDIDATE,CONSTANTS,EXIT
# A job passes only on the expected exit together with its verdict line,
# and every job runs before the tally decides.
define mutant_job
	@sed -e 's|@NAME@|$(2)|g' \
	     -e 's|@GOLDEN@|$(3)|g' \
	     -e 's|@CANDIDATE@|$(4)|' \
	     -e 's|@CONSTANTS@|$(5)|' \
	     -e "s|@LIBERTY@|'$(abspath $(STDCELL_SLOW))'|" \
	     -e 's|@THREADS@|$(MUTANT_THREADS)|' \
	     -e 's|@BUDGET@|$(MUTANT_BUDGET)|' \
	     $(MUTANT_JOB) > $(1)/$(2).yaml
	@cd $$(realpath $(1)) && { $(EQUIV_TOOL) --config $(2).yaml > $(2).out 2>&1; \
	    status=$$?; \
	    verdict='Verdict: $(if $(filter 0,$(6)),EQUIVALENT,NOT-EQUIVALENT) (exit $(6))'; \
	    if [ $$status -eq $(6) ] && grep -q -F "$$verdict" $(2).out; \
	        then result=passed; else result=FAILED; fi; \
	    echo $$result > $(2).result; \
	    echo "$(2): $(3) against $(4), exit $$status, expected $(6), $$result"; \
	    grep -E "Found difference for PO|diagnosis: suspect|Verdict" $(2).out | sed -e 's/^.*\[eqcheck\] /    /' || true; }
endef

# prove_relay_mutant FOLDER,RELAY,CHECK_RELAYS
# RELAY's mutant must equal the design from a core reset with scan_mode at
# 0, through its netlist, which must also equal its own RTL. The checks must
# each find a difference: the same mutant with scan_mode free, and each
# check relay's strobe without reset.
define prove_relay_mutant
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@date +%s > $(1)/start
	$(call mutant_reference,$(1),design,$(MUTANT_DESIGN))
	$(call mutant_netlist,$(1),$(2))
	$(call mutant_reference,$(1),$(2),$(call mutant_sources,$(1),$(2)))
	$(foreach relay,$(3),$(call mutant_netlist,$(1),$(relay))$(newline))
	$(call mutant_job,$(1),proof_design,design,$(2)_net,scan_mode: 0,0)
	$(call mutant_job,$(1),proof_mutant,$(2),$(2)_net,scan_mode: 0,0)
	$(call mutant_job,$(1),check_scan_mode,design,$(2)_net,,1)
	$(foreach relay,$(3),$(call mutant_job,$(1),check_$(relay),design,$(relay)_net,scan_mode: 0,1)$(newline))
	@passed=0; failed=0; \
	for name in proof_design proof_mutant check_scan_mode $(addprefix check_,$(3)); do \
	    if [ "$$(cat $(1)/$$name.result 2>/dev/null)" = passed ]; \
	        then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "mutant proof of $(2): $$passed passed, $$failed failed in $$(($$(date +%s) - $$(cat $(1)/start))) s"; \
	test $$failed -eq 0
endef
