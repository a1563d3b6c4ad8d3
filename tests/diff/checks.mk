# ===========================================================================
# checks.mk : differential simulation against release 2.2
# ===========================================================================

DIFF_RELEASE   := afa68bd13f9596cb6376049e0b6021c49497be67
DIFF_JOBS      ?= 8
DIFF_ARGS      ?=
DIFF_WORK      := $(BUILD)/diff
DIFF_REFERENCE := $(DIFF_WORK)/reference/tree
DIFF_BROKEN    := $(DIFF_WORK)/broken/tree
DIFF_SKIPPED   := tests/diff/skipped_runs.toml

# diff_sim TREE,NAME,REPORT,OPTIONS: every run on the release's RTL and
# on TREE's, compared port by port
diff_sim = python3 tests/diff/diff_sim.py \
    --reference $(DIFF_REFERENCE) --release $(DIFF_RELEASE) \
    --design $(1) --name $(2) --work $(DIFF_WORK) --report $(CHECKS_REPORTS)/$(3) \
    --config signoff/acq_top_lp.toml --config signoff/acq_subband_lp.toml --skip-list $(DIFF_SKIPPED) \
    --models "$(SIM_MODELS)" --jobs $(DIFF_JOBS) --tool-version "$(SIM_VERSION)" \
    --command "$(call sim_four_state,{files},{top},1)" $(4) $(DIFF_ARGS)

# ---------------------------------------------------------------------------
# Release 2.2's RTL and benches
# ---------------------------------------------------------------------------

# Taken from the history on every call, so that no copy is kept in the
# tree. A shallow clone lacks the commit, and CI fetches it first. The
# release runs its own benches, because the checkout's lane agent checks
# the tracking valid's new lane reset timing.
.PHONY: diff-reference
diff-reference:
	@git cat-file -e '$(DIFF_RELEASE)^{commit}' 2> /dev/null || { \
	    echo "diff-reference: release 2.2 ($(DIFF_RELEASE)) is not in this clone's history;" \
	         "fetch it with git fetch --unshallow"; \
	    exit 1; }
	@rm -rf $(DIFF_REFERENCE)
	@mkdir -p $(DIFF_REFERENCE)
	git archive $(DIFF_RELEASE) rtl tb tests/top tests/subband tests/sim | tar -x -C $(DIFF_REFERENCE)

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

.PHONY: diff-sim
diff-sim: diff-reference
	@mkdir -p $(CHECKS_REPORTS)
	$(call diff_sim,.,design,diff_sim.txt,)

# ---------------------------------------------------------------------------
# The same comparison on a copy with two ports one cycle late
# ---------------------------------------------------------------------------

# trk_stamp at the top and lag_valid in the partition each pass through
# one more core_clk register. Every run must first differ at its level's
# delayed port, and a patch that does not apply fails the target.
.PHONY: diff-sim-broken
diff-sim-broken: diff-reference
	@rm -rf $(DIFF_BROKEN)
	@mkdir -p $(DIFF_BROKEN)
	@cp -r rtl $(DIFF_BROKEN)/rtl
	sed -i -f tests/diff/delay_stamp.sed $(DIFF_BROKEN)/rtl/top/acq_top.sv
	sed -i -f tests/diff/delay_lag_valid.sed $(DIFF_BROKEN)/rtl/subband/acq_subband.sv
	@test "$$(grep -c trk_stamp_early $(DIFF_BROKEN)/rtl/top/acq_top.sv)" -eq 3 || { \
	    echo "diff-sim-broken: the trk_stamp patch did not apply to rtl/top/acq_top.sv"; exit 1; }
	@test "$$(grep -c result_valid_late $(DIFF_BROKEN)/rtl/subband/acq_subband.sv)" -eq 3 || { \
	    echo "diff-sim-broken: the lag_valid patch did not apply to rtl/subband/acq_subband.sv"; exit 1; }
	@mkdir -p $(CHECKS_REPORTS)
	$(call diff_sim,$(DIFF_BROKEN),broken,diff_sim_broken.txt, \
	    --expect-difference acq_top:trk_stamp --expect-difference acq_subband:lag_valid)
