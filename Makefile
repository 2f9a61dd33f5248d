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

# ---------------------------------------------------------------- checks
test: ci

clean:
	rm -rf $(BUILD)/*
