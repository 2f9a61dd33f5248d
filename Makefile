# ----------------------------------------------------------------------------
# Makefile: Levuka-TUE build, test and sign-off targets
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8
SIGNOFF ?= signoff

export BUILD THREADS

.PHONY: all test ci sim model lint signoff-bench signoff-early clean

all: place

include $(sort $(wildcard mk/*.mk))

# ============================================================================
# Checks
# ============================================================================

SIGNOFF_CONFIG := signoff/levuka_tue.toml
SIGNOFF_OUT    := $(BUILD)/signoff

.PHONY: signoff-function signoff-early ci-flow

# Function checks: lock, design, bench and mutants
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants \
	    --out $(SIGNOFF_OUT)/function -j $(THREADS)

# Constraints and taps on the placed database
signoff-early: $(BUILD)/flow/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.odb \
	    --out $(SIGNOFF_OUT)/early -j $(THREADS)

# The flow through placement, the early check and the floorplan check
ci-flow: place signoff-early check-floorplan

ci: signoff-function ci-flow

test: ci

clean:
	rm -rf $(BUILD)/*
