# ----------------------------------------------------------------------------
# Makefile: Levuka-TUE build, test and sign-off targets
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8
SIGNOFF ?= signoff
# The sessions that run the detailed router (route, ECO, fix and hold
# stages of every level) use ROUTE_THREADS cores; every other stage uses
# THREADS.
ROUTE_THREADS ?= $(THREADS)

export BUILD THREADS ROUTE_THREADS

# One target at a time, even under make -j: each level's detailed route
# takes up to 42 GB of the machine's 47, and each tool already runs on
# THREADS cores. So `make gds` builds the levels' routing stages one after
# another.
.NOTPARALLEL:

.PHONY: all test ci sim model lint signoff-bench signoff-early clean

all: place

include $(sort $(wildcard mk/*.mk))

# ============================================================================
# Checks
# ============================================================================

SIGNOFF_CONFIG := signoff/levuka_tue.toml
SIGNOFF_OUT    := $(BUILD)/signoff

.PHONY: signoff-function signoff-function-lp signoff-early signoff-early-eco signoff-early-lp \
        ci-function ci-flow

# Function checks: lock, design, bench, coverage (from RTL freeze on) and
# mutants
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/function -j $(THREADS)

# The same on the low-power level's RTL, with its own mutant draw. The
# level's corners read the updated kit's libraries, so the kit comes first.
signoff-function-lp: kit
	$(SIGNOFF) run signoff/levuka_tue_lp.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/function_lp -j $(THREADS)

# Constraints and taps on the placed database
signoff-early: $(BUILD)/flow/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.odb \
	    --out $(SIGNOFF_OUT)/early -j $(THREADS)

# Constraints of the levels that CI does not place, on their synthesized
# netlists, so no taps are judged
signoff-early-eco: $(BUILD)/flow/1_synth_bus.v kit
	$(SIGNOFF) run signoff/levuka_tue_eco.toml --early $< \
	    --out $(SIGNOFF_OUT)/early_eco -j $(THREADS)

signoff-early-lp: kit
	$(MAKE) --no-print-directory $(BUILD)/lp/flow/1_synth_bus.v LP_LEVEL=lp
	$(SIGNOFF) run signoff/levuka_tue_lp.toml --early $(BUILD)/lp/flow/1_synth_bus.v \
	    --out $(SIGNOFF_OUT)/early_lp -j $(THREADS)

# The function checks of both RTL versions, the synthesis and early check
# of the low-power level, and the archived original database
ci-function: signoff-function signoff-function-lp signoff-early-lp archive-check archive-check-selftest

# The flow through placement, the early check, the floorplan check with its
# self-test and the early check of the ECO level
ci-flow: place signoff-early check-floorplan check-floorplan-selftest signoff-early-eco

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff own-checks signoff-record signoff-original signoff-original-record

# The project's own checks on the final layout and netlists, each with the
# self-test that shows it failing on a damaged copy
own-checks: scan-shift scan-shift-selftest scan-shift-test-enable scan-count-selftest \
            four-state four-state-selftest \
            check-layout check-layout-selftest views-check views-check-selftest \
            gate-idle gate-idle-selftest governor-grant governor-grant-selftest \
            mutant-94 mutant-94-selftest test-enable test-enable-selftest

# Every check of the sign-off command on the routed design, in both modes,
# after the own checks. An own check that fails does not stop the sign-off
# run, but the target fails at the end. Misses that tb/pending lists
# leave the verdict OPEN.
SIGNOFF_RUN = $(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/levuka_tue -j $(THREADS)

signoff-original: $(BUILD)/flow/6_final.gds $(BUILD)/flow/1_synth_bus.v views
	@status=0; \
	$(MAKE) --no-print-directory -k own-checks || { status=1; echo "own checks: FAILED"; }; \
	$(SIGNOFF_RUN) || status=1; \
	exit $$status

# As signoff-original, and renews the level's rows of runs/signoff.csv
signoff-original-record: $(BUILD)/flow/6_final.gds $(BUILD)/flow/1_synth_bus.v views
	@status=0; \
	$(MAKE) --no-print-directory -k own-checks || { status=1; echo "own checks: FAILED"; }; \
	$(SIGNOFF_RUN) --record || status=1; \
	exit $$status

# Every level, one after another: the original level, the ECO level on the
# updated kit and the low-power level. Each runs even when one before it
# fails.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-original || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-lp || status=1; \
	exit $$status

signoff-record:
	@status=0; \
	$(MAKE) --no-print-directory signoff-original-record || status=1; \
	$(MAKE) --no-print-directory signoff-eco-record || status=1; \
	$(MAKE) --no-print-directory signoff-lp-record || status=1; \
	exit $$status

# ============================================================================
# ECO release on the updated kit
# ============================================================================

.PHONY: own-checks-eco signoff-eco signoff-eco-record views-eco

SIGNOFF_ECO_RUN = $(SIGNOFF) run signoff/levuka_tue_eco.toml --out $(SIGNOFF_OUT)/levuka_tue_eco -j $(THREADS)
ECO_NETLIST     = $(BUILD)/flow/7_final.v

# The ban, the SRAM places and pins, the layout figures and the netlist
# simulations, on the ECO's final views
own-checks-eco: check-kit check-kit-selftest check-banned check-banned-selftest \
                check-srams check-srams-selftest
	$(MAKE) --no-print-directory check-layout FINAL_DB=$(BUILD)/flow/7_final.odb
	$(MAKE) --no-print-directory four-state NETLIST=$(ECO_NETLIST)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_NETLIST)
	$(MAKE) --no-print-directory scan-count-selftest NETLIST=$(ECO_NETLIST)
	$(MAKE) --no-print-directory views-eco-check

signoff-eco: $(BUILD)/flow/7_final.gds $(BUILD)/flow/1_synth_bus.v
	@status=0; \
	$(MAKE) --no-print-directory views-eco || status=1; \
	$(MAKE) --no-print-directory -k own-checks-eco || { status=1; echo "own checks: FAILED"; }; \
	$(SIGNOFF_ECO_RUN) || status=1; \
	exit $$status

signoff-eco-record: $(BUILD)/flow/7_final.gds $(BUILD)/flow/1_synth_bus.v
	@status=0; \
	$(MAKE) --no-print-directory views-eco || status=1; \
	$(MAKE) --no-print-directory -k own-checks-eco || { status=1; echo "own checks: FAILED"; }; \
	$(SIGNOFF_ECO_RUN) --record || status=1; \
	exit $$status

# Hand-off views of the ECO release, from its database and the updated kit
.PHONY: views-eco-commit views-eco-check
VIEW_ECO_VARS = VIEW_LEVEL=levuka_tue_eco VIEW_DB=$(BUILD)/flow/7_final.odb \
	    VIEW_LIB_DIR=$(abspath $(BUILD))/kit/lib/NLDM VIEW_RCX_RULES=$(abspath $(BUILD))/kit/rcx_patterns.rules

views-eco: $(BUILD)/flow/7_final.gds
	$(MAKE) --no-print-directory views $(VIEW_ECO_VARS)

views-eco-commit: $(BUILD)/flow/7_final.gds
	$(MAKE) --no-print-directory views-commit $(VIEW_ECO_VARS)

views-eco-check: $(BUILD)/flow/7_final.gds
	$(MAKE) --no-print-directory views-check $(VIEW_ECO_VARS)
	$(MAKE) --no-print-directory views-check-selftest $(VIEW_ECO_VARS)

# ============================================================================
# Low-power level
# ============================================================================

.PHONY: own-checks-lp signoff-lp signoff-lp-record views-lp views-lp-commit views-lp-check

SIGNOFF_LP_RUN = $(SIGNOFF) run signoff/levuka_tue_lp.toml --out $(SIGNOFF_OUT)/levuka_tue_lp -j $(THREADS)
LP_NETLIST     = $(BUILD)/lp/flow/6_final.v
LP_CHAINS      = $(BUILD)/lp/flow/reports/scan_chains.txt

# The level's proofs and its mutant survivors' checks, the ban, its SRAM
# places and pins against release 1.0, the layout figures, the netlist
# simulations and the views
own-checks-lp: lp-equivalence lp-equivalence-selftest lp-test-enable lp-test-enable-selftest \
               lp-gate-idle lp-gate-idle-selftest \
               lp-gate-clocks lp-gate-clocks-selftest \
               mutant-29 mutant-29-selftest mutant-94 mutant-94-selftest \
               check-kit check-kit-selftest
	$(MAKE) --no-print-directory check-banned ECO_V=$(LP_NETLIST)
	$(MAKE) --no-print-directory check-srams FROZEN_DEF=$(BUILD)/flow/7_final.def ECO_DEF=$(BUILD)/lp/flow/6_final.def
	$(MAKE) --no-print-directory check-layout FINAL_DB=$(BUILD)/lp/flow/6_final.odb PLACED_DB=$(BUILD)/lp/flow/3_place.odb
	$(MAKE) --no-print-directory four-state NETLIST=$(LP_NETLIST)
	$(MAKE) --no-print-directory scan-shift NETLIST=$(LP_NETLIST) CHAINS=$(LP_CHAINS)
	$(MAKE) --no-print-directory scan-shift-selftest NETLIST=$(LP_NETLIST) CHAINS=$(LP_CHAINS)
	$(MAKE) --no-print-directory scan-count-selftest NETLIST=$(LP_NETLIST) CHAINS=$(LP_CHAINS)
	$(MAKE) --no-print-directory views-lp-check

signoff-lp: $(BUILD)/lp/flow/6_final.gds $(BUILD)/lp/flow/1_synth_bus.v
	@status=0; \
	$(MAKE) --no-print-directory views-lp || status=1; \
	$(MAKE) --no-print-directory -k own-checks-lp || { status=1; echo "own checks: FAILED"; }; \
	$(SIGNOFF_LP_RUN) || status=1; \
	exit $$status

signoff-lp-record: $(BUILD)/lp/flow/6_final.gds $(BUILD)/lp/flow/1_synth_bus.v
	@status=0; \
	$(MAKE) --no-print-directory views-lp || status=1; \
	$(MAKE) --no-print-directory -k own-checks-lp || { status=1; echo "own checks: FAILED"; }; \
	$(SIGNOFF_LP_RUN) --record || status=1; \
	exit $$status

# Hand-off views of the low-power level, from its database and the updated kit
VIEW_LP_VARS = VIEW_LEVEL=levuka_tue_lp VIEW_DB=$(BUILD)/lp/flow/6_final.odb \
	    VIEW_LIB_DIR=$(abspath $(BUILD))/kit/lib/NLDM VIEW_RCX_RULES=$(abspath $(BUILD))/kit/rcx_patterns.rules

views-lp: $(BUILD)/lp/flow/6_final.gds
	$(MAKE) --no-print-directory views $(VIEW_LP_VARS)

views-lp-commit: $(BUILD)/lp/flow/6_final.gds
	$(MAKE) --no-print-directory views-commit $(VIEW_LP_VARS)

views-lp-check: $(BUILD)/lp/flow/6_final.gds
	$(MAKE) --no-print-directory views-check $(VIEW_LP_VARS)
	$(MAKE) --no-print-directory views-check-selftest $(VIEW_LP_VARS)

# The two halves run side by side on disjoint folders, the function half
# on CI_FUNCTION_THREADS cores, to keep CI near 20 minutes.
CI_FUNCTION_THREADS ?= 6

ci: kit
	@status=0; \
	$(MAKE) --no-print-directory -k ci-function THREADS=$(CI_FUNCTION_THREADS) \
	    > $(BUILD)/ci_function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory -k ci-flow || status=1; \
	wait $$function_pid || status=1; \
	cat $(BUILD)/ci_function.log; \
	exit $$status

test: ci

clean:
	rm -rf $(BUILD)/*
