# ===========================================================================
# checks.mk : read-back of hand-off views broken on purpose
# ===========================================================================

ifeq ($(filter %/flow/layout.mk flow/layout.mk,$(MAKEFILE_LIST)),)
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/layout.mk
endif

comma := ,

HANDOFF_BROKEN      ?= $(HANDOFF_WORK)/broken
HANDOFF_BROKEN_VIEW ?= func:slow
HANDOFF_BROKEN_CELL ?= sg13g2_inv_1
HANDOFF_BROKEN_PIN  ?= cmd_valid
HANDOFF_BROKEN_HOLD ?= cmd_data[13]

handoff_broken_sdc = acq_top.$(call handoff_mode,$(HANDOFF_BROKEN_VIEW)).$(call handoff_corner,$(HANDOFF_BROKEN_VIEW)).sdc
handoff_broken_spef = $(1)_$(call handoff_corner,$(HANDOFF_BROKEN_VIEW)).spef
handoff_broken_model = acq_top_$(subst :,_,$(HANDOFF_BROKEN_VIEW)).lib

# spef_without PIN: copies a SPEF without the first net that PIN drives
spef_without = awk -v pin='$(1) O ' '/^\*D_NET/ { block = ""; inside = 1 } \
    inside { block = block $$0 "\n" } !inside { print } \
    inside && /^\*END/ { inside = 0; if (!done && index(block, pin)) done = 1; else printf "%s", block }'

# write_port_load: copies a netlist in which the first tie-low input of a
# spare cell is moved to bit 31 of the write port's read data of the first
# two-port SRAM, which nothing else loads
write_port_load = awk 'NR == FNR { if (index($$0, "RM_IHPSG13_2P_512x32")) bank = 1; \
    if (bank && net == "" && match($$0, /\.A_DOUT\(\{[^,]+/)) net = substr($$0, RSTART + 9, RLENGTH - 9); next } \
    !done && match($$0, /\.A1\(spare_[0-9]+_tie_[0-9]+_low\)/) { \
        $$0 = substr($$0, 1, RSTART - 1) ".A1(" net ")" substr($$0, RSTART + RLENGTH); done = 1 } { print }'

# handoff_copy CASE: the views as links, one of which a case replaces
define handoff_copy
	@rm -rf $(HANDOFF_BROKEN)/$(1) && mkdir -p $(HANDOFF_BROKEN)/$(1)/views
	@ln -s $(LAYOUT_HANDOFF)/* $(HANDOFF_BROKEN)/$(1)/views/
endef

# handoff_read CASE: the read-back, whose console and reports are then
# gathered in said.txt
define handoff_read
	$(MAKE) --no-print-directory -f $(LAYOUT_ROOT)/flow/layout.mk handoff-check \
	    LAYOUT_HANDOFF=$(HANDOFF_BROKEN)/$(1)/views HANDOFF_WORK=$(HANDOFF_BROKEN)/$(1) \
	    HANDOFF_CHECK_VIEWS=$(HANDOFF_BROKEN_VIEW) > $(HANDOFF_BROKEN)/$(1)/check.log 2>&1; \
	status=$$?; \
	cat $(HANDOFF_BROKEN)/$(1)/check.log $(HANDOFF_BROKEN)/$(1)/check/*.txt $(HANDOFF_BROKEN)/$(1)/check/*.log \
	    > $(HANDOFF_BROKEN)/$(1)/said.txt 2>/dev/null; \
	test $$status -eq 0
endef

# handoff_broken CASE,FILE,BREAK,EXPECTED: FILE is broken by BREAK (from
# $$original to $$broken). The case passes when the read-back fails with
# EXPECTED, which the intact views' read-back does not report.
define handoff_broken
	$(call handoff_copy,$(1))
	@original=$(LAYOUT_HANDOFF)/$(2); broken=$(HANDOFF_BROKEN)/$(1)/views/$(2); \
	rm -f $$broken && $(3)
	@if $(call handoff_read,$(1)); then \
	    echo "FAIL $(1): the read-back passed"; touch $(HANDOFF_BROKEN)/failed; \
	elif ! grep -q -F '$(strip $(4))' $(HANDOFF_BROKEN)/$(1)/said.txt; then \
	    echo "FAIL $(1): the read-back failed, but not with: $(strip $(4))"; touch $(HANDOFF_BROKEN)/failed; \
	elif grep -q -F '$(strip $(4))' $(HANDOFF_BROKEN)/intact/said.txt; then \
	    echo "FAIL $(1): the intact views fail with the same line: $(strip $(4))"; touch $(HANDOFF_BROKEN)/failed; \
	else \
	    echo "$(1): the read-back failed as expected:"; grep -m 1 -F '$(strip $(4))' $(HANDOFF_BROKEN)/$(1)/said.txt; \
	fi

endef

.PHONY: handoff-check-broken
handoff-check-broken:
	@test -f $(LAYOUT_HANDOFF)/README.rst || { echo "FAIL handoff-check-broken: no views in $(LAYOUT_HANDOFF)"; exit 1; }
	@rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)
	$(call handoff_copy,intact)
	@if $(call handoff_read,intact); then echo "intact: the read-back passed"; \
	else echo "intact: the read-back failed, see $(HANDOFF_BROKEN)/intact/check.log"; fi
	$(call handoff_broken,gds_cell,acq_top.gds, \
	    $(HANDOFF_PYTHON) $(LAYOUT_ROOT)/tests/handoff/break_gds.py $$original $$broken $(HANDOFF_BROKEN_CELL), \
	    FAIL gds: 1 cells of the netlists without layout: $(HANDOFF_BROKEN_CELL))
	$(call handoff_broken,lef_pin,acq_top.lef, \
	    sed '/^  PIN $(HANDOFF_BROKEN_PIN)$$/$(comma)/^  END $(HANDOFF_BROKEN_PIN)$$/d' $$original > $$broken, \
	    FAIL lef: port $(HANDOFF_BROKEN_PIN) of the netlist has no pin)
	$(call handoff_broken,lef_open,acq_top.lef, \
	    awk '/^  OBS/ { obs = 1 } obs && /LAYER Metal3 ;/ { metal3 = 1 } \
	        metal3 && !done && /RECT/ { $$0 = "     RECT 0 0 100 100 ;"; done = 1 } { print }' $$original > $$broken, \
	    FAIL lef: Metal3 is not blocked over the whole block)
	$(call handoff_broken,sdc_source,$(handoff_broken_sdc), \
	    { echo 'source /opt/signoff/sdc.tcl'; cat $$original; } > $$broken, \
	    does not stand alone: source /opt/signoff/sdc.tcl)
	$(call handoff_broken,sdc_number,$(handoff_broken_sdc), \
	    awk '!done && /^set_output_delay -clock core_clk -max .*trk_/ { $$5 = sprintf("%.4f"$(comma) $$5 + 0.1); done = 1 } { print }' \
	        $$original > $$broken, \
	    FAIL $(subst :, ,$(HANDOFF_BROKEN_VIEW)): trk_l1_sample[0] max)
	$(call handoff_broken,model_hold,$(handoff_broken_model), \
	    $(HANDOFF_PYTHON) $(LAYOUT_ROOT)/tests/handoff/break_model.py $$original $$broken '$(HANDOFF_BROKEN_HOLD)' 0.010, \
	    FAIL $(subst :, ,$(HANDOFF_BROKEN_VIEW)): $(HANDOFF_BROKEN_HOLD) hold)
	$(call handoff_broken,sram_read,$(call handoff_broken_spef,acq_subband), \
	    $(call spef_without,:B_DOUT[31]) $$original > $$broken, \
	    FAIL parasitics: $(call handoff_broken_spef,acq_subband) leaves 1 drivers without parasitics)
	$(call handoff_broken,sram_write_load,acq_subband.v, \
	    $(write_port_load) $$original $$original > $$broken, \
	    FAIL parasitics: $(call handoff_broken_spef,acq_subband) leaves 1 drivers without parasitics)
	$(call handoff_broken,sram_top,$(call handoff_broken_spef,acq_top), \
	    $(call spef_without,:A_DOUT[31]) $$original > $$broken, \
	    FAIL parasitics: $(call handoff_broken_spef,acq_top) leaves 1 drivers without parasitics)
	@if [ -e $(HANDOFF_BROKEN)/failed ]; then echo "handoff-check-broken: FAIL"; exit 1; fi
	@echo "handoff-check-broken: PASS, every broken view failed the read-back"
