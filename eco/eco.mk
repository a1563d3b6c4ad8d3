# ===========================================================================
# eco.mk : release 1.3.1, a metal-only ECO of release 1.3
# ===========================================================================

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# Release 1.3's sources stay as they are. A copy gets eco/*.patch in name
# order, and a hunk that fails or needs fuzz fails the copy.
ECO_BUILD     := $(BUILD)/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_DIRS      := rtl model tb tests designs
ECO_PATCHES    = $(sort $(wildcard eco/*.patch))
ECO_PATCH_CMD := patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0

# every file that is copied, in a fixed order; Python's caches and
# Verilator's build folders are left out, as .gitignore leaves them out
ECO_SOURCES = $(shell find $(ECO_DIRS) -type f ! -path '*/__pycache__/*' \
                  ! -name '*.pyc' ! -path '*/obj_dir/*' | LC_ALL=C sort)

$(ECO_BUILD)/src.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_DIRS) $(ECO_PATCH_CMD))

# src.applied lists the patches applied, with their hashes
$(ECO_BUILD)/src.applied: $(ECO_BUILD)/src.sha
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	    echo "eco-source: $$file"; \
	    $(ECO_PATCH_CMD) -d $(ECO_SRC) -i $(CURDIR)/$$file < /dev/null || { \
	        echo "eco-source: $$file does not apply to release 1.3's sources"; \
	        exit 1; \
	    }; \
	done
	@$(if $(ECO_PATCHES),sha256sum $(ECO_PATCHES),true) > $@.new
	@mv -f $@.new $@

.PHONY: eco-source
eco-source: $(ECO_BUILD)/src.applied

# ---------------------------------------------------------------------------
# Release 1.3's database
# ---------------------------------------------------------------------------

# make rebuilds release 1.3's layout from its own files. The ECO starts
# only from a build whose files match the checksums recorded at release
# 1.3. GDS files carry their write time, so their content is held through
# the DEF and netlists they are streamed from.
ECO_RELEASE_SUMS := eco/release_1_3.sha256
ECO_TOP_BASE      = $(call layout_results,acq_top)
ECO_START_FILES   = $(ECO_TOP_BASE)/6_final.def $(ECO_TOP_BASE)/6_final.v \
                    $(call layout_results,acq_subband)/6_final.def $(call layout_results,acq_subband)/6_final.v \
                    $(LAYOUT_VIEWS)/acq_subband.lef $(LAYOUT_VIEWS)/acq_subband.def $(LAYOUT_VIEWS)/acq_subband.v \
                    $(LAYOUT_VIEWS)/acq_subband_slow.lib $(LAYOUT_VIEWS)/acq_subband_typ.lib \
                    $(LAYOUT_VIEWS)/acq_subband_fast.lib

# checksums of the build at hand, relative to the build folder
eco_start_sums = (cd $(BUILD) && sha256sum $(patsubst $(LAYOUT_ROOT)/build/%,%,$(ECO_START_FILES)))

.PHONY: eco-record eco-base
# Written once, from release 1.3's clean build, and committed.
eco-record:
	@{ echo "# release 1.3's layout files, written by make eco-record"; $(eco_start_sums); } > $(ECO_RELEASE_SUMS)
	@cat $(ECO_RELEASE_SUMS)

eco-base:
	@test -s $(ECO_RELEASE_SUMS) || { echo "eco-base: FAIL, $(ECO_RELEASE_SUMS) is missing"; exit 1; }
	@cd $(BUILD) && grep -v '^#' $(CURDIR)/$(ECO_RELEASE_SUMS) | sha256sum --check --strict \
	    || { echo "eco-base: FAIL, the build is not release 1.3's"; exit 1; }
	@echo "eco-base: PASS, the build matches release 1.3's checksums"

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

eco_rtl_files = $(sort $(wildcard $(ECO_SRC)/rtl/$(1)/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/$(1)/*.sv)))
ECO_SYNTH := $(ECO_BUILD)/synth/acq_top/acq_top.v

$(ECO_BUILD)/synth/acq_top/inputs.sha: $(ECO_BUILD)/src.applied FORCE
	$(call stamp,$(ECO_BUILD)/src.applied $(acq_top_SDC) $(acq_top_LIBS) $(TECH_LEF) $(SYNTH_FILES),$(SYNTH_SETTINGS) $(acq_top_BLACKBOX) $(acq_top_RESETS))

$(ECO_SYNTH): acq_top_SOURCES = $(call eco_rtl_files,common) $(call eco_rtl_files,subband) $(call eco_rtl_files,top)
$(ECO_SYNTH): $(ECO_BUILD)/synth/acq_top/inputs.sha
	$(call synthesize,acq_top)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# ---------------------------------------------------------------------------
# Metal-only ECO of the routed top
# ---------------------------------------------------------------------------

ECO_LAYOUT   := $(ECO_BUILD)/layout
ECO_RESULTS   = $(call layout_work,acq_top)/results/ihp-sg13g2/acq_top/eco
ECO_LIBERTY   = $(STDCELL_SLOW) $(call sram_slow,$(acq_top_MACROS)) $(LAYOUT_VIEWS)/acq_subband_slow.lib
ECO_ROUTE_LEFS = $(LAYOUT_LEFS_acq_top)

# Spare cells and pins of the change, from the routed top. Nets with
# wiring above Metal4 can lose pins but gain none.
ECO_LAYOUT_FILES = $(ECO_TOP_BASE)/6_final.def $(ECO_ROUTE_LEFS) eco/slip_clear_edits.tcl flow/metal_eco.mk \
                   flow/scripts/metal_eco.py flow/scripts/metal_eco_edit.tcl flow/scripts/metal_eco_route.tcl \
                   flow/scripts/def_netlist.tcl

$(ECO_LAYOUT)/inputs.sha: FORCE
	$(call stamp,$(ECO_LAYOUT_FILES),$(OPENROAD_EXE))

$(ECO_LAYOUT)/high_nets.txt: $(ECO_LAYOUT)/inputs.sha
	@mkdir -p $(@D)
	python3 flow/scripts/metal_eco.py high --input $(ECO_TOP_BASE)/6_final.def --lefs $(ECO_ROUTE_LEFS) --top-layer Metal4 --output $@

# eco_edits: the edit list, with the pins of avoid.txt left unpatched
define eco_edits
	ECO_LEFS="$(ECO_ROUTE_LEFS)" ECO_LIBERTY="$(ECO_LIBERTY)" ECO_DEF=$(ECO_TOP_BASE)/6_final.def \
	ECO_HIGH_NETS=$(ECO_LAYOUT)/high_nets.txt ECO_AVOID=$(ECO_LAYOUT)/avoid.txt \
	ECO_EDITS=$(ECO_LAYOUT)/edits.txt ECO_LOG=$(ECO_LAYOUT)/slip_clear.log \
	    $(OPENROAD_EXE) -exit -no_init eco/slip_clear_edits.tcl > $(ECO_LAYOUT)/edits.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/edits.log; exit 1; }
endef

# The edits routed on Metal2 to Metal4 with everything else held. A pin
# that the router finds shut in by the held wiring around it is left
# unpatched in the next round, which patches the pins below it, for at
# most four rounds.
$(ECO_RESULTS)/6_final.def: $(ECO_LAYOUT)/inputs.sha $(ECO_LAYOUT)/high_nets.txt
	@rm -f $(ECO_LAYOUT)/avoid.txt && touch $(ECO_LAYOUT)/avoid.txt
	@for round in 1 2 3 4; do \
	    echo "eco: round $$round"; \
	    $(eco_edits) && cat $(ECO_LAYOUT)/slip_clear.log; \
	    if $(MAKE) --no-print-directory -f flow/metal_eco.mk metal-eco METAL_ECO_DEF=$(ECO_TOP_BASE)/6_final.def \
	        METAL_ECO_EDITS=$(abspath $(ECO_LAYOUT)/edits.txt) METAL_ECO_LEFS="$(ECO_ROUTE_LEFS)" \
	        METAL_ECO_WORK=$(abspath $(ECO_LAYOUT)/metal) METAL_ECO_REROUTE='spare_*_low'; then \
	        break; \
	    fi; \
	    shut=$$(sed -n 's/.*No access point for \([^ ]*\) (.*/\1/p' $(ECO_LAYOUT)/metal/metal_eco.log); \
	    if [ -z "$$shut" ] || [ $$round -eq 4 ]; then echo "eco: FAIL, see $(ECO_LAYOUT)/metal/metal_eco.log"; exit 1; fi; \
	    echo "eco: shut in, left unpatched: $$shut"; \
	    echo "$$shut" >> $(ECO_LAYOUT)/avoid.txt; \
	done
	@mkdir -p $(@D)
	cp $(ECO_LAYOUT)/metal/patched.def $@

# netlist and GDS of the patched layout; the GDS is streamed as the
# flow streams the base, from the DEF in a results folder of its own
$(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.def
	NETLIST_LEFS="$(ECO_ROUTE_LEFS)" NETLIST_DEF=$< NETLIST_VERILOG=$@ NETLIST_DB=$(@D)/6_final.odb \
	    $(OPENROAD_EXE) -exit -no_init flow/scripts/def_netlist.tcl > $(ECO_LAYOUT)/netlist.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/netlist.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(call layout_work,acq_top)/logs/ihp-sg13g2/acq_top/eco
	$(call layout_make,acq_top) FLOW_VARIANT=eco do-gds > $(ECO_LAYOUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }

.PHONY: eco-layout
eco-layout: eco-base $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds

# ---------------------------------------------------------------------------
# Sign-off, own checks and hand-off views of release 1.3.1
# ---------------------------------------------------------------------------

ECO_SIGNOFF := $(BUILD)/signoff/acq_top_eco
ECO_NETLISTS = $(ECO_RESULTS)/6_final.v $(call level_netlist,acq_subband)
ECO_CHECKS   = FLAT_TOP_RUN=$(ECO_SIGNOFF) FLAT_TOP_DEF=$(ECO_RESULTS)/6_final.def \
               TIMING_WORK=$(ECO_BUILD)/timing TIMING_REPORTS=$(ECO_BUILD)/reports FLAT_HANDOFF=$(ECO_BUILD)/handoff \
               CHECKS_BUILD=$(ECO_BUILD)/ownchecks CHECKS_REPORTS=$(ECO_BUILD)/reports
ECO_HANDOFF  = HANDOFF_TOP_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_TOP_GDS=$(ECO_RESULTS)/6_final.gds \
               HANDOFF_SIGNOFF=$(ECO_SIGNOFF) LAYOUT_HANDOFF=$(LAYOUT_ROOT)/build/eco/handoff

.PHONY: signoff-eco bench-eco views-eco handoff-check-eco merged-drc-eco mask-compare \
        flat-timing-eco clock-skew-eco lane-skew-eco xcheck-eco track-latency-eco scan-flush-eco
signoff-eco:
	signoff run signoff/acq_top_eco.toml

bench-eco: eco-source
	signoff run signoff/acq_top_eco.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/acq_top_eco.function

# The corridor coupling bound is not repeated: the partition and the
# top's layers above Metal4 are release 1.3's.
flat-timing-eco clock-skew-eco lane-skew-eco: %-eco:
	$(MAKE) $* $(ECO_CHECKS)

xcheck-eco track-latency-eco: %-eco:
	$(MAKE) $* NETLIST="$(ECO_NETLISTS)" $(ECO_CHECKS)

scan-flush-eco:
	$(MAKE) scan-flush LEVEL=acq_top NETLIST="$(ECO_NETLISTS)" $(ECO_CHECKS)

views-eco:
	$(MAKE) views-top $(ECO_HANDOFF) HANDOFF_RUN="release 1.3.1's routed top"

# The ECO changes no pin, so its abstract's pins and size must be release
# 1.3's. Its blockages on Metal1 to Metal4 follow the new wiring.
handoff-check-eco:
	$(MAKE) handoff-check $(ECO_HANDOFF)
	python3 scripts/lef_compare.py $(LAYOUT_ROOT)/build/handoff/acq_top.lef $(LAYOUT_ROOT)/build/eco/handoff/acq_top.lef

merged-drc-eco:
	$(MAKE) merged-drc HANDOFF_DRC_GDS=$(LAYOUT_ROOT)/build/eco/handoff/acq_top.gds \
	    HANDOFF_DRC_WORK=$(LAYOUT_ROOT)/build/eco/handoff_work/drc

# the masks that release 1.3.1 changes, from both merged layouts
mask-compare:
	@mkdir -p $(ECO_BUILD)/reports
	$(HANDOFF_PYTHON) scripts/mask_compare.py $(BUILD)/handoff/acq_top.gds $(ECO_BUILD)/handoff/acq_top.gds \
	    --top acq_top --partition acq_subband --report $(ECO_BUILD)/reports/masks.txt
	@cat $(ECO_BUILD)/reports/masks.txt

ECO_STEPS = signoff-eco views-eco handoff-check-eco merged-drc-eco mask-compare flat-timing-eco \
            clock-skew-eco lane-skew-eco xcheck-eco track-latency-eco scan-flush-eco
