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
$(ECO_LAYOUT)/high_nets.txt: $(ECO_TOP_BASE)/6_final.def flow/scripts/metal_eco.py
	@mkdir -p $(@D)
	python3 flow/scripts/metal_eco.py high --input $< --lefs $(ECO_ROUTE_LEFS) --top-layer Metal4 --output $@

$(ECO_LAYOUT)/edits.txt: $(ECO_TOP_BASE)/6_final.def $(ECO_LAYOUT)/high_nets.txt eco/slip_clear_edits.tcl
	@mkdir -p $(@D)
	ECO_LEFS="$(ECO_ROUTE_LEFS)" ECO_LIBERTY="$(ECO_LIBERTY)" ECO_DEF=$< ECO_HIGH_NETS=$(@D)/high_nets.txt \
	ECO_EDITS=$@.new ECO_LOG=$(@D)/slip_clear.log \
	    $(OPENROAD_EXE) -exit -no_init eco/slip_clear_edits.tcl > $(@D)/edits.log 2>&1 \
	    || { tail -20 $(@D)/edits.log; exit 1; }
	@mv $@.new $@
	@cat $(@D)/slip_clear.log

# the edits routed on Metal2 to Metal4 with everything else held
$(ECO_RESULTS)/6_final.def: $(ECO_LAYOUT)/edits.txt flow/metal_eco.mk flow/scripts/metal_eco.py \
                            flow/scripts/metal_eco_edit.tcl flow/scripts/metal_eco_route.tcl
	$(MAKE) -f flow/metal_eco.mk metal-eco METAL_ECO_DEF=$(ECO_TOP_BASE)/6_final.def \
	    METAL_ECO_EDITS=$(abspath $(ECO_LAYOUT)/edits.txt) METAL_ECO_LEFS="$(ECO_ROUTE_LEFS)" \
	    METAL_ECO_WORK=$(abspath $(ECO_LAYOUT)/metal) METAL_ECO_REROUTE='spare_*_low'
	@mkdir -p $(@D)
	cp $(ECO_LAYOUT)/metal/patched.def $@

# netlist and GDS of the patched layout; the GDS is streamed as the
# flow streams the base, from the DEF in a results folder of its own
$(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.def flow/scripts/def_netlist.tcl
	NETLIST_LEFS="$(ECO_ROUTE_LEFS)" NETLIST_DEF=$< NETLIST_VERILOG=$@ \
	    $(OPENROAD_EXE) -exit -no_init flow/scripts/def_netlist.tcl > $(ECO_LAYOUT)/netlist.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/netlist.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(call layout_work,acq_top)/logs/ihp-sg13g2/acq_top/eco
	$(call layout_make,acq_top) FLOW_VARIANT=eco do-gds > $(ECO_LAYOUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }

.PHONY: eco-layout
eco-layout: eco-base $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds
