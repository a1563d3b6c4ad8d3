# ===========================================================================
# timing.mk : timer of the flat timing and skew checks
# ===========================================================================

# laypnr reads and times the flat hierarchy in seconds, where sta takes half a minute
FLAT_STA = laypnr -exit -no_init -threads $(or $(TIMING_THREADS),4)

# laypnr reads the routed partition and times it with the corridor bound
CORRIDOR_TIMER = laypnr -exit -no_init -threads $(or $(TIMING_THREADS),4)
