# ===========================================================================
# handoff.mk : hand-off views of the top and their read-back
# ===========================================================================


# One corner per session, from the routed top and its stage constraints
# without the driving cells. The sign-off extraction's parasitics are the
# hand-off SPEF, so that run must come first.
LAYOUT_HANDOFF ?= $(LAYOUT_ROOT)/build/handoff
HANDOFF_SPEF   ?= $(LAYOUT_ROOT)/build/signoff/acq_top/parasitics

.PHONY: views-top
views-top:
	mkdir -p $(LAYOUT_HANDOFF)
	for corner in $(LAYOUT_VIEW_CORNERS); do \
	    $(call layout_make,acq_top) run CORNERS=$$corner \
	        RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/partition_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	        VIEW_SOURCE=6_final VIEW_SDC= VIEW_DIR=$(LAYOUT_HANDOFF) || exit 1; \
	done
	cp $(call layout_results,acq_top)/6_final.gds $(LAYOUT_HANDOFF)/acq_top.gds
	cp $(call layout_results,acq_top)/6_final.v $(LAYOUT_HANDOFF)/acq_top.v
	cp $(LAYOUT_ROOT)/constraints/acq_top/func.sdc $(LAYOUT_HANDOFF)/acq_top.func.sdc
	cp $(LAYOUT_ROOT)/constraints/acq_top/shift.sdc $(LAYOUT_HANDOFF)/acq_top.shift.sdc
	for spef in $(HANDOFF_SPEF)/*.spef; do cp $$spef $(LAYOUT_HANDOFF)/acq_top_$$(basename $$spef); done
