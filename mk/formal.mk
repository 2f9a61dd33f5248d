# ----------------------------------------------------------------------------
# formal.mk: clock-gate, governor and test-enable proofs
# ----------------------------------------------------------------------------

FORMAL_DIR        := $(BUILD)/formal
GATE_IDLE_SCRATCH ?= /tmp/gate_idle_selftest
GATE_IDLE         := yosys -q -c tests/formal/gate_idle.tcl

.PHONY: gate-idle gate-idle-selftest
.PHONY: governor-grant governor-grant-selftest mutant-94 mutant-94-selftest
.PHONY: test-enable test-enable-selftest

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

# ============================================================================
# Governor grants
# ============================================================================

FORMAL_LIMIT   := 600
GOVERNOR_GRANT := timeout $(FORMAL_LIMIT) yosys -q -c tests/formal/governor_grant.tcl

# Check of the RTL in $(2), logged as $(FORMAL_DIR)/$(1)/check.log
define governor_grant_run
GOVERNOR_GRANT_RTL=$(2) GOVERNOR_GRANT_OUT=$(FORMAL_DIR)/$(1) \
	    $(GOVERNOR_GRANT) > $(FORMAL_DIR)/$(1)/check.log 2>&1
endef

governor-grant:
	@rm -rf $(FORMAL_DIR)/governor_grant && mkdir -p $(FORMAL_DIR)/governor_grant
	@$(call governor_grant_run,governor_grant,rtl); \
	    status=$$?; \
	    grep '^governor-grant: ' $(FORMAL_DIR)/governor_grant/check.log \
	        || { tail -n 20 $(FORMAL_DIR)/governor_grant/check.log; echo "governor-grant: FAIL, no verdict (status $$status)"; status=1; }; \
	    exit $$status

# head_valid is taken out of the grant, so a group with an empty queue can
# be granted. The copy must fail with a grant that no request is owed.
governor-grant-selftest:
	@rm -rf $(FORMAL_DIR)/governor_grant_selftest
	@mkdir -p $(FORMAL_DIR)/governor_grant_selftest/rtl
	@cp rtl/*.v $(FORMAL_DIR)/governor_grant_selftest/rtl/
	@sed -i 's/assign grant\[g\] = head_valid\[g\] & /assign grant[g] = /' $(FORMAL_DIR)/governor_grant_selftest/rtl/tue_governor.v
	@if cmp -s rtl/tue_governor.v $(FORMAL_DIR)/governor_grant_selftest/rtl/tue_governor.v; then \
	    echo "governor-grant-selftest: FAIL, the damage did not apply"; exit 1; fi
	@$(call governor_grant_run,governor_grant_selftest,$(FORMAL_DIR)/governor_grant_selftest/rtl); \
	    status=$$?; \
	    verdict=$$(grep '^governor-grant: ' $(FORMAL_DIR)/governor_grant_selftest/check.log); \
	    if [ $$status -ne 0 ] && echo "$$verdict" | grep -q 'grants with no request owed'; then \
	        echo "governor-grant-selftest: PASS, the copy without head_valid fails: $${verdict#*FAIL, }"; \
	    else \
	        echo "governor-grant-selftest: FAIL, the damaged copy gave: $${verdict:-no verdict}"; exit 1; \
	    fi

# ============================================================================
# Mutant 94
# ============================================================================

MUTANT_94_GROUP  := 2
MUTANT_94        := timeout $(FORMAL_LIMIT) yosys -q -c tests/formal/mutant_94.tcl
MUTANT_94_NAME   := s/^module tue_governor /module tue_governor_changed /

# The sign-off draw holds 'count == 2'd2' at 1 in the second-entry load of
# queue 2 only. The self-test instead holds 'pop' at 0 in the head load of
# queue 2, so a request that arrives with the grant of the head is lost and
# the granted head is offered again.
MUTANT_94_CHANGE := s/if (push && (count == 2'd2 || /if (push \&\& ((g == $(MUTANT_94_GROUP) ? 1'b1 : count == 2'd2) || /
MUTANT_94_DAMAGE := s/end else if (push && (count == 2'd0 || pop)) begin/end else if (push \&\& (count == 2'd0 || pop \&\& g != $(MUTANT_94_GROUP))) begin/

# Miter against the governor changed by the edit $(2), logged as
# $(FORMAL_DIR)/$(1)/check.log
define mutant_94_run
sed -e '$(MUTANT_94_NAME)' -e "$(2)" rtl/tue_governor.v > $(FORMAL_DIR)/$(1)/tue_governor_changed.v; \
	    if [ $$(diff rtl/tue_governor.v $(FORMAL_DIR)/$(1)/tue_governor_changed.v | grep -c '^>') -ne 2 ]; then \
	        echo "$(1): the change did not apply" > $(FORMAL_DIR)/$(1)/check.log; false; else \
	    MUTANT_94_RTL=rtl MUTANT_94_CHANGED=$(FORMAL_DIR)/$(1)/tue_governor_changed.v \
	    MUTANT_94_GROUP=$(MUTANT_94_GROUP) MUTANT_94_OUT=$(FORMAL_DIR)/$(1) \
	    $(MUTANT_94) > $(FORMAL_DIR)/$(1)/check.log 2>&1; fi
endef

mutant-94:
	@rm -rf $(FORMAL_DIR)/mutant_94 && mkdir -p $(FORMAL_DIR)/mutant_94
	@$(call mutant_94_run,mutant_94,$(MUTANT_94_CHANGE)); \
	    status=$$?; \
	    grep '^mutant-94: ' $(FORMAL_DIR)/mutant_94/check.log \
	        || { tail -n 20 $(FORMAL_DIR)/mutant_94/check.log; echo "mutant-94: FAIL, no verdict (status $$status)"; status=1; }; \
	    exit $$status

mutant-94-selftest:
	@rm -rf $(FORMAL_DIR)/mutant_94_selftest && mkdir -p $(FORMAL_DIR)/mutant_94_selftest
	@$(call mutant_94_run,mutant_94_selftest,$(MUTANT_94_DAMAGE)); \
	    status=$$?; \
	    verdict=$$(grep '^mutant-94: ' $(FORMAL_DIR)/mutant_94_selftest/check.log); \
	    if [ $$status -ne 0 ] && echo "$$verdict" | grep -q 'perm_grant [01]* frozen and [01]* changed, cycle'; then \
	        echo "mutant-94-selftest: PASS, the copy whose group $(MUTANT_94_GROUP) head misses a request that meets a grant differs: $${verdict#*FAIL, }"; \
	    else \
	        echo "mutant-94-selftest: FAIL, the damaged copy gave: $${verdict:-$$(tail -n 1 $(FORMAL_DIR)/mutant_94_selftest/check.log)}"; exit 1; \
	    fi

# ============================================================================
# Test enables
# ============================================================================

TEST_ENABLE := timeout $(FORMAL_LIMIT) yosys -q -c tests/formal/test_enable.tcl

# Check of the RTL in $(2), logged as $(FORMAL_DIR)/$(1)/check.log
define test_enable_run
TEST_ENABLE_RTL=$(2) TEST_ENABLE_OUT=$(FORMAL_DIR)/$(1) \
	    $(TEST_ENABLE) > $(FORMAL_DIR)/$(1)/check.log 2>&1
endef

test-enable:
	@rm -rf $(FORMAL_DIR)/test_enable && mkdir -p $(FORMAL_DIR)/test_enable
	@$(call test_enable_run,test_enable,rtl); \
	    status=$$?; \
	    grep '^test-enable: ' $(FORMAL_DIR)/test_enable/check.log \
	        || { tail -n 20 $(FORMAL_DIR)/test_enable/check.log; echo "test-enable: FAIL, no verdict (status $$status)"; status=1; }; \
	    exit $$status

# The copy holds group 0's test enable at 0, as mutant 19 of the sign-off
# draw does. It must fail on group 0 alone, with either input.
test-enable-selftest:
	@rm -rf $(FORMAL_DIR)/test_enable_selftest
	@mkdir -p $(FORMAL_DIR)/test_enable_selftest/rtl
	@cp rtl/*.v $(FORMAL_DIR)/test_enable_selftest/rtl/
	@sed -i "s/^\(\s*\.test_enable\s*\)(test_enable),/\1(g == 0 ? 1'b0 : test_enable),/" \
	    $(FORMAL_DIR)/test_enable_selftest/rtl/levuka_tue.v
	@if cmp -s rtl/levuka_tue.v $(FORMAL_DIR)/test_enable_selftest/rtl/levuka_tue.v; then \
	    echo "test-enable-selftest: FAIL, the damage did not apply"; exit 1; fi
	@$(call test_enable_run,test_enable_selftest,$(FORMAL_DIR)/test_enable_selftest/rtl); \
	    status=$$?; \
	    verdict=$$(grep '^test-enable: ' $(FORMAL_DIR)/test_enable_selftest/check.log); \
	    if [ $$status -ne 0 ] && echo "$$verdict" | grep -q 'input is high: group 0 (scan_en), group 0 (test_mode)$$'; then \
	        echo "test-enable-selftest: PASS, the copy with group 0's test enable at 0 fails: $${verdict#*FAIL, }"; \
	    else \
	        echo "test-enable-selftest: FAIL, the damaged copy gave: $${verdict:-no verdict}"; exit 1; \
	    fi

# ============================================================================
# Mutant 29
# ============================================================================

.PHONY: mutant-29 mutant-29-selftest

MUTANT_29         := timeout $(FORMAL_LIMIT) yosys -q -c tests/formal/mutant_29.tcl
MUTANT_29_HARNESS := tests/formal/lone_grant_harness.sv

# The sign-off draw holds used_register at 1 in the use decode of group 0
# only. The idle use port names table 0, so table 0 then loses a token and an
# outstanding permit in every cycle.
MUTANT_29_CHANGE  := s/assign used_decode\[32\*g + t\] = used_register\[g\] & /assign used_decode[32*g + t] = (g == 0 ? 1'b1 : used_register[g]) \& /

# The self-test damages the harness twice. The early copy expects the grant a
# cycle after the request, so the frozen governor must fail it. The avoid copy
# never asks for table 0, so the change goes unseen and must survive.
MUTANT_29_EARLY   := s/assign expected = due\[1\]/assign expected = due[0]/
MUTANT_29_AVOID   := s/& (global_depth != 8'd0)/\& (global_depth != 8'd0) \& (request_table != 5'd0)/

# Frozen governor and the copy with the change, under the harness $(2),
# logged as $(FORMAL_DIR)/$(1)/check.log
define mutant_29_run
sed -e "$(MUTANT_29_CHANGE)" rtl/tue_governor.v > $(FORMAL_DIR)/$(1)/tue_governor.v; \
	    if [ $$(diff rtl/tue_governor.v $(FORMAL_DIR)/$(1)/tue_governor.v | grep -c '^>') -ne 1 ]; then \
	        echo "mutant-29: FAIL, the change did not apply" > $(FORMAL_DIR)/$(1)/check.log; false; else \
	    MUTANT_29_RTL=rtl MUTANT_29_CHANGED=$(FORMAL_DIR)/$(1)/tue_governor.v \
	    MUTANT_29_HARNESS=$(2) MUTANT_29_OUT=$(FORMAL_DIR)/$(1) \
	    $(MUTANT_29) > $(FORMAL_DIR)/$(1)/check.log 2>&1; fi
endef

mutant-29:
	@rm -rf $(FORMAL_DIR)/mutant_29 && mkdir -p $(FORMAL_DIR)/mutant_29
	@$(call mutant_29_run,mutant_29,$(MUTANT_29_HARNESS)); \
	    status=$$?; \
	    grep '^mutant-29: ' $(FORMAL_DIR)/mutant_29/check.log \
	        || { tail -n 20 $(FORMAL_DIR)/mutant_29/check.log; echo "mutant-29: FAIL, no verdict (status $$status)"; status=1; }; \
	    exit $$status

mutant-29-selftest:
	@rm -rf $(FORMAL_DIR)/mutant_29_selftest
	@mkdir -p $(FORMAL_DIR)/mutant_29_selftest/early $(FORMAL_DIR)/mutant_29_selftest/avoid
	@sed -e "$(MUTANT_29_EARLY)" $(MUTANT_29_HARNESS) > $(FORMAL_DIR)/mutant_29_selftest/early/harness.sv
	@sed -e "$(MUTANT_29_AVOID)" $(MUTANT_29_HARNESS) > $(FORMAL_DIR)/mutant_29_selftest/avoid/harness.sv
	@for copy in early avoid; do \
	    if cmp -s $(MUTANT_29_HARNESS) $(FORMAL_DIR)/mutant_29_selftest/$$copy/harness.sv; then \
	        echo "mutant-29-selftest: FAIL, the $$copy damage did not apply"; exit 1; fi; \
	done
	@$(call mutant_29_run,mutant_29_selftest/early,$(FORMAL_DIR)/mutant_29_selftest/early/harness.sv); \
	    early_status=$$?; \
	    early=$$(grep '^mutant-29: ' $(FORMAL_DIR)/mutant_29_selftest/early/check.log); \
	    $(call mutant_29_run,mutant_29_selftest/avoid,$(FORMAL_DIR)/mutant_29_selftest/avoid/harness.sv); \
	    avoid_status=$$?; \
	    avoid=$$(grep '^mutant-29: ' $(FORMAL_DIR)/mutant_29_selftest/avoid/check.log); \
	    if [ $$early_status -eq 0 ] || ! echo "$$early" | grep -q 'the frozen governor misses a lone grant: .* perm_grant 0* in cycle'; then \
	        echo "mutant-29-selftest: FAIL, the early copy gave: $${early:-no verdict (status $$early_status)}"; exit 1; \
	    elif [ $$avoid_status -eq 0 ] || ! echo "$$avoid" | grep -q 'the changed governor also answers every lone request'; then \
	        echo "mutant-29-selftest: FAIL, the avoid copy gave: $${avoid:-no verdict (status $$avoid_status)}"; exit 1; \
	    else \
	        echo "mutant-29-selftest: PASS, the early copy fails on the frozen governor ($${early#*lone grant: }), and the avoid copy lets the change survive"; \
	    fi
