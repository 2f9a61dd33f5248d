# ----------------------------------------------------------------------------
# gate.mk: scan shift and four-state netlist simulations
# ----------------------------------------------------------------------------

GATE_DIR   := $(BUILD)/gate
NETLIST    ?= $(BUILD)/flow/6_final.v
CHAINS     ?= $(BUILD)/flow/reports/scan_chains.txt
GATE_NAME   = $(notdir $(basename $(NETLIST)))
GATE_SIM   := python3 tests/gate/gate_sim.py
GATE_BREAK := python3 tests/gate/break_netlist.py

# Chain and port that the selftests break
GATE_BROKEN_CHAIN ?= 5
GATE_BROKEN_PORT  ?= in_ready

.PHONY: scan-shift scan-shift-selftest scan-shift-test-enable scan-count-selftest four-state four-state-selftest gate

# Inputs that make can bring up to date first
GATE_INPUTS = $(filter $(GATE_DIR)/% $(BUILD)/flow/%,$(NETLIST))
GATE_LISTING = $(filter $(BUILD)/flow/%,$(CHAINS))

# ============================================================================
# Netlists from the flow databases
# ============================================================================

# The final stage writes its netlist and placement the chain listing.
$(BUILD)/flow/6_final.v: $(BUILD)/flow/6_final.odb
$(BUILD)/flow/reports/scan_chains.txt: $(BUILD)/flow/3_place.odb

# For example NETLIST=$(BUILD)/gate/3_place.v
$(GATE_DIR)/%.v: $(BUILD)/flow/%.odb tests/gate/write_netlist.tcl
	@mkdir -p $(@D)
	GATE_DATABASE=$< GATE_NETLIST=$@ openroad -exit -no_init -threads $(THREADS) \
	    tests/gate/write_netlist.tcl > $(GATE_DIR)/$*.log 2>&1 || { tail -n 20 $(GATE_DIR)/$*.log; rm -f $@; exit 1; }

# ============================================================================
# Checks
# ============================================================================

scan-shift: $(GATE_INPUTS) $(GATE_LISTING)
	$(GATE_SIM) scan-shift --netlist $(NETLIST) --chains $(CHAINS) \
	    --out $(GATE_DIR)/scan_shift/$(GATE_NAME)

four-state: $(GATE_INPUTS)
	$(GATE_SIM) four-state --netlist $(NETLIST) --out $(GATE_DIR)/four_state/$(GATE_NAME)

# ============================================================================
# Selftests on broken copies
# ============================================================================

# Two SI pins of one chain swapped, so part of it closes into a loop
scan-shift-selftest: $(GATE_INPUTS) $(GATE_LISTING)
	$(GATE_BREAK) chain --netlist $(NETLIST) --chains $(CHAINS) --chain $(GATE_BROKEN_CHAIN) \
	    --out $(GATE_DIR)/selftest/$(GATE_NAME)_broken_chain.v
	$(GATE_SIM) scan-shift --netlist $(GATE_DIR)/selftest/$(GATE_NAME)_broken_chain.v --chains $(CHAINS) \
	    --out $(GATE_DIR)/selftest/scan_shift_$(GATE_NAME) \
	    --expect-failure "$$(cat $(GATE_DIR)/selftest/$(GATE_NAME)_broken_chain.expect)"

# The register behind a control output loses its reset
four-state-selftest: $(GATE_INPUTS)
	$(GATE_BREAK) reset --netlist $(NETLIST) --port $(GATE_BROKEN_PORT) \
	    --out $(GATE_DIR)/selftest/$(GATE_NAME)_no_reset.v
	$(GATE_SIM) four-state --netlist $(GATE_DIR)/selftest/$(GATE_NAME)_no_reset.v \
	    --out $(GATE_DIR)/selftest/four_state_$(GATE_NAME) \
	    --expect-failure "$$(cat $(GATE_DIR)/selftest/$(GATE_NAME)_no_reset.expect)"

# Group 0's clock gate loses its test enable, as mutant 19 of the sign-off
# draw does in the RTL, so its chains shift only in cycles with work
scan-shift-test-enable: $(GATE_INPUTS) $(GATE_LISTING)
	$(GATE_BREAK) test-enable --netlist $(NETLIST) --chains $(CHAINS) --group 0 \
	    --out $(GATE_DIR)/selftest/$(GATE_NAME)_no_test_enable.v
	$(GATE_SIM) scan-shift --netlist $(GATE_DIR)/selftest/$(GATE_NAME)_no_test_enable.v --chains $(CHAINS) \
	    --out $(GATE_DIR)/selftest/scan_shift_test_enable_$(GATE_NAME) \
	    --expect-failure "$$(cat $(GATE_DIR)/selftest/$(GATE_NAME)_no_test_enable.expect)"

# The flop with an asynchronous clear leaves its chain as before it had a scan
# multiplexer, with a listing to match, so only the flop count can catch it
scan-count-selftest: $(GATE_INPUTS) $(GATE_LISTING)
	$(GATE_BREAK) count --netlist $(NETLIST) --chains $(CHAINS) \
	    --out $(GATE_DIR)/selftest/$(GATE_NAME)_off_chain.v \
	    --chains-out $(GATE_DIR)/selftest/$(GATE_NAME)_off_chain_chains.txt
	$(GATE_SIM) scan-shift --netlist $(GATE_DIR)/selftest/$(GATE_NAME)_off_chain.v \
	    --chains $(GATE_DIR)/selftest/$(GATE_NAME)_off_chain_chains.txt \
	    --out $(GATE_DIR)/selftest/scan_count_$(GATE_NAME) \
	    --expect-failure "$$(cat $(GATE_DIR)/selftest/$(GATE_NAME)_off_chain.expect)"

gate: scan-shift four-state scan-shift-selftest four-state-selftest scan-shift-test-enable scan-count-selftest
