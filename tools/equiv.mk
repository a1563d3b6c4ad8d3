# ===========================================================================
# equiv.mk : equivalence commands for eqcheck
# ===========================================================================

EQUIV_TOOL    := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)
EQUIV_JOB     := tools/eqcheck/job.yaml
EQUIV_FILES   := $(EQUIV_JOB) tools/eqcheck/placed_netlist.tcl tools/equiv.mk
EQUIV_DB_TOOL := laypnr

# write_reference LEVEL,FILE,REMOVED_PORTS: RTL as the golden design
define write_reference
	@mkdir -p $(dir $(2))
	@$(SYNTH_TOOL) ref --top $(1) \
	    $(addprefix --lib ,$($(1)_LIBS)) \
	    $(addprefix --blackbox ,$($(1)_BLACKBOX)) \
	    $(addprefix --remove-port ,$(3)) \
	    --findings $(2).findings \
	    -o $(2) $($(1)_SOURCES) \
	    > $(2).log 2>&1 \
	    || { tail -n 40 $(2).log; exit 1; }
endef

# write_placed_netlist ODB,FILE,REMOVED_PORTS: Verilog of a placed database
define write_placed_netlist
	@mkdir -p $(dir $(2))
	@PLACED_ODB=$(1) NETLIST=$(2) REMOVED_PORTS='$(3)' \
	    $(EQUIV_DB_TOOL) -no_init -exit tools/eqcheck/placed_netlist.tcl \
	    > $(2).log 2>&1 \
	    || { tail -n 40 $(2).log; exit 1; }
endef

# prove_equal LEVEL,FOLDER: FOLDER/in holds ref.v, ref.v.boxes, net.v and hints
# Where the reference holds an x, it may take any value that serves, as the
# netlist has fixed one. The checker refuses paths through symbolic links,
# so it runs in the real folder, and reads the libraries by absolute path.
# A level with several clocks is refused under the control rule, which
# looks for pulses on clocks and resets, so the rule is off there and
# crossings are left to sign-off's crossing check.
define prove_equal
	@if grep -q -E "^(x|undriven|full_case|parallel_case) " $(2)/in/ref.v.findings; \
	    then golden_x=dont_care; else golden_x=free; fi; \
	sed -e 's|@TOP@|$(1)|g' \
	     -e "s|@GOLDEN_X@|$$golden_x|" \
	     -e "s|@RESETS@|$(foreach reset,$($(1)_RESETS),$(reset): 0,)|" \
	     -e "s|@LIBERTY@|$(foreach lib,$($(1)_LIBS),'$(abspath $(lib))',)|" \
	     -e "s|@CLOCKS@|$(foreach clock,$($(1)_CLOCKS),'$(clock)',)|" \
	     -e 's|@CONTROL_RULE@|$(if $(word 2,$($(1)_CLOCKS)),off,on)|' \
	     -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	     -e 's|@BUDGET@|$(or $($(1)_EQUIV_BUDGET),$(EQUIV_BUDGET))|' \
	     -e 's|,\([]}]\)|\1|g' \
	     $(EQUIV_JOB) > $(2)/job.yaml
	@echo "equivalence of $(1) in $(2)"
	@cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > eq.out 2>&1; \
	    status=$$?; \
	    grep -E "diagnosis: suspect" eq.out; \
	    grep -E "Verdict" eq.out | tail -n 1; \
	    exit $$status
endef
