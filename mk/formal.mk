# ----------------------------------------------------------------------------
# formal.mk: proof that bank-group clock gates stop only idle cycles
# ----------------------------------------------------------------------------

FORMAL_DIR        := $(BUILD)/formal
GATE_IDLE_SCRATCH ?= /tmp/gate_idle_selftest
GATE_IDLE         := yosys -q -c tests/formal/gate_idle.tcl

.PHONY: gate-idle gate-idle-selftest

# ============================================================================
# Idle gating
# ============================================================================

gate-idle:
	@rm -rf $(FORMAL_DIR)/gate_idle && mkdir -p $(FORMAL_DIR)/gate_idle
	@GATE_IDLE_RTL=rtl GATE_IDLE_OUT=$(FORMAL_DIR)/gate_idle \
	    $(GATE_IDLE) > $(FORMAL_DIR)/gate_idle.log 2>&1; \
	    status=$$?; \
	    grep '^gate-idle: ' $(FORMAL_DIR)/gate_idle.log \
	        || { tail -n 20 $(FORMAL_DIR)/gate_idle.log; echo "gate-idle: FAIL, no verdict"; status=1; }; \
	    exit $$status

# ============================================================================
# Self-test on a damaged copy
# ============================================================================

# issue_active is taken out of the enable, so a row that waits for its
# permit or bubble stops the clock of a group that still has work. The copy
# must fail the idle step, on the issue registers, and nothing else.
gate-idle-selftest:
	@rm -rf $(GATE_IDLE_SCRATCH) $(FORMAL_DIR)/gate_idle_selftest
	@mkdir -p $(GATE_IDLE_SCRATCH)/rtl $(FORMAL_DIR)/gate_idle_selftest
	@cp rtl/*.v $(GATE_IDLE_SCRATCH)/rtl/
	@sed -i 's/ | issue_active | / | /' $(GATE_IDLE_SCRATCH)/rtl/tue_bank_group.v
	@if cmp -s rtl/tue_bank_group.v $(GATE_IDLE_SCRATCH)/rtl/tue_bank_group.v; then \
	    echo "gate-idle-selftest: FAIL, the damage did not apply"; exit 1; fi
	@GATE_IDLE_RTL=$(GATE_IDLE_SCRATCH)/rtl GATE_IDLE_OUT=$(FORMAL_DIR)/gate_idle_selftest \
	    $(GATE_IDLE) > $(FORMAL_DIR)/gate_idle_selftest.log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep '^gate-idle: ' $(FORMAL_DIR)/gate_idle_selftest.log); \
	    if [ $$status -ne 0 ] && echo "$$verdict" | grep -q 'idle step: .*row_issue'; then \
	        echo "gate-idle-selftest: PASS, the copy without issue_active fails its idle step: $${verdict#*idle step: }"; \
	    else \
	        echo "gate-idle-selftest: FAIL, the damaged copy gave: $${verdict:-no verdict}"; exit 1; \
	    fi
