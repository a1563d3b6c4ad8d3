# ===========================================================================
# sim.mk : four-state simulator commands for poppy
# ===========================================================================

SIM_TOOL    := poppy
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null)
SIM_THREADS ?= 1

# sim_four_state FILELIST,TOP,SEED: compile and run from X in four states
# Specify blocks are off in every run. The RTL and the netlists run without
# delays, and the SRAM models' hold checks would fire at every clock edge.
sim_four_state = $(SIM_TOOL) sim --timescale 1ns/1ps -nospecify \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    -f $(1) --top $(2) --seed $(3)

# sim_activity FILELIST,TOP,SEED,FILE,SCOPE,FROM_PS: the same run, writing
# the switching activity of SCOPE from time FROM_PS to the run's end
sim_activity = $(call sim_four_state,$(1),$(2),$(3)) \
    --activity $(4) --activity-scope $(5) --activity-from $(6)
