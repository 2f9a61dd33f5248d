# ----------------------------------------------------------------------------
# lp_formal.mk: low-power level miters and test enables
# ----------------------------------------------------------------------------

LP_FORMAL_DIR   := $(BUILD)/formal_$(LP_LEVEL)
LP_FORMAL_JOBS  := 4
LP_FORMAL_LIMIT := 900
LP_TARGET_LIMIT := 1150
LP_EQUIVALENCE  := timeout $(LP_FORMAL_LIMIT) yosys -q -c tests/formal/lp/equivalence.tcl
LP_TEST_ENABLE  := timeout $(LP_FORMAL_LIMIT) yosys -q -c tests/formal/lp/test_enable.tcl
LP_CLOCKS_LIMIT := 240
LP_GATE_CLOCKS  := timeout $(LP_CLOCKS_LIMIT) yosys -q -c tests/formal/lp/gate_clocks.tcl
LP_GATE_IDLE    := timeout $(LP_TARGET_LIMIT) yosys -q -c tests/formal/lp/gate_idle.tcl

# tue_row_merge hands its SRAM words to the row issue, so it and its two
# SRAM wrappers are compared inside tue_bank_group. The longest runs start
# first.
LP_UNITS := tue_reg_bank tue_bank_group tue_ingest tue_row_issue \
            tue_group_fifo tue_reorder_buffer tue_completion

.PHONY: lp-equivalence lp-equivalence-selftest lp-test-enable lp-test-enable-selftest \
        lp-gate-clocks lp-gate-clocks-selftest lp-gate-idle lp-gate-idle-selftest

# ============================================================================
# Unit miters
# ============================================================================

# Miters of the units $(3) against the RTL files $(2), one yosys each and
# $(LP_FORMAL_JOBS) at a time, logged in $(1)/<unit>/check.log with the
# verdict line and runtime in $(1)/<unit>/verdict. A unit still running at
# $(LP_TARGET_LIMIT) s is left without a verdict.
define lp_equivalence_run
printf '%s\n' $(3) | timeout $(LP_TARGET_LIMIT) xargs -P $(LP_FORMAL_JOBS) -I {} sh -c ' \
	    mkdir -p $(1)/{}; start=$$(date +%s); \
	    LP_EQUIVALENCE_UNIT={} LP_EQUIVALENCE_FROZEN=rtl LP_EQUIVALENCE_CHANGED="$(2)" LP_EQUIVALENCE_OUT=$(1)/{} \
	        $(LP_EQUIVALENCE) > $(1)/{}/check.log 2>&1; \
	    line=$$(grep "^{}: " $(1)/{}/check.log || echo "{}: undecided, no verdict within $(LP_FORMAL_LIMIT) s"); \
	    echo "$$line ($$(( $$(date +%s) - start )) s)" > $(1)/{}/verdict'
endef

lp-equivalence:
	@rm -rf $(LP_FORMAL_DIR)/equivalence && mkdir -p $(LP_FORMAL_DIR)/equivalence
	@$(call lp_equivalence_run,$(LP_FORMAL_DIR)/equivalence,$(LP_RTL),$(LP_UNITS))
	@cd $(LP_FORMAL_DIR)/equivalence; proved=0; bounded=; open=; \
	    for unit in $(LP_UNITS); do \
	        line=$$(cat $$unit/verdict 2>/dev/null || echo "$$unit: undecided, no verdict"); \
	        echo "  $$line"; \
	        case "$$line" in \
	            "$$unit: proved, "*)  proved=$$((proved + 1));; \
	            "$$unit: bounded, "*) bounded="$$bounded $$unit";; \
	            *)                    open="$$open $$unit";; \
	        esac; \
	    done; \
	    if [ -n "$$open" ]; then \
	        echo "lp-equivalence: FAIL, failed or undecided:$$open"; exit 1; fi; \
	    echo "lp-equivalence: PASS, $$proved of $(words $(LP_UNITS)) units proved by induction$${bounded:+, bounded only:$$bounded}, tue_row_merge with its SRAM wrappers inside tue_bank_group, tue_sram_256x128 inside tue_reorder_buffer"

# ============================================================================
# Self-test on a damaged copy
# ============================================================================

# Entry 0 of the ingest FIFO loses its load condition, so it loads whenever
# its gate is open, which SE does in every cycle of shift or test mode. The
# copy must fail on tue_ingest with outputs that differ.
LP_EQUIVALENCE_SCRATCH := $(LP_FORMAL_DIR)/equivalence_selftest
LP_DAMAGED_RTL         := $(patsubst rtl_lp/tue_ingest.v,$(LP_EQUIVALENCE_SCRATCH)/rtl/tue_ingest.v,$(LP_RTL))
LP_INGEST_DAMAGE       := s/^\(\s*\)if (ready_register \&\& write_pointer == e) begin/\1if (e == 0 || ready_register \&\& write_pointer == e) begin/

lp-equivalence-selftest:
	@rm -rf $(LP_EQUIVALENCE_SCRATCH) && mkdir -p $(LP_EQUIVALENCE_SCRATCH)/rtl
	@sed -e '$(LP_INGEST_DAMAGE)' rtl_lp/tue_ingest.v > $(LP_EQUIVALENCE_SCRATCH)/rtl/tue_ingest.v
	@if [ $$(diff rtl_lp/tue_ingest.v $(LP_EQUIVALENCE_SCRATCH)/rtl/tue_ingest.v | grep -c '^>') -ne 1 ]; then \
	    echo "lp-equivalence-selftest: FAIL, the damage did not apply"; exit 1; fi
	@$(call lp_equivalence_run,$(LP_EQUIVALENCE_SCRATCH),$(LP_DAMAGED_RTL),tue_ingest)
	@verdict=$$(cat $(LP_EQUIVALENCE_SCRATCH)/tue_ingest/verdict); \
	    if echo "$$verdict" | grep -q '^tue_ingest: failed, .* differ [0-9]* cycles after the reset cycle'; then \
	        echo "lp-equivalence-selftest: PASS, the copy whose FIFO entry 0 loads whenever its gate is open fails: $${verdict#tue_ingest: failed, }"; \
	    else \
	        echo "lp-equivalence-selftest: FAIL, the damaged copy gave: $$verdict"; exit 1; \
	    fi

# ============================================================================
# Test enables
# ============================================================================

# Check of the RTL files $(2), logged as $(LP_FORMAL_DIR)/$(1)/check.log
define lp_test_enable_run
LP_TEST_ENABLE_RTL="$(2)" LP_TEST_ENABLE_OUT=$(LP_FORMAL_DIR)/$(1) \
	    $(LP_TEST_ENABLE) > $(LP_FORMAL_DIR)/$(1)/check.log 2>&1
endef

lp-test-enable:
	@rm -rf $(LP_FORMAL_DIR)/test_enable && mkdir -p $(LP_FORMAL_DIR)/test_enable
	@$(call lp_test_enable_run,test_enable,$(LP_RTL)); \
	    status=$$?; \
	    grep '^lp-test-enable: ' $(LP_FORMAL_DIR)/test_enable/check.log \
	        || { tail -n 20 $(LP_FORMAL_DIR)/test_enable/check.log; echo "lp-test-enable: FAIL, no verdict (status $$status)"; status=1; }; \
	    exit $$status

# Two damaged copies, each of which must fail on its one gate: the first
# ties the SE pin of completion entry 2's gate low, and the second holds SE
# of group 0's input FIFO entry 0 at 1, as the level's mutant 20 does.
LP_TEST_ENABLE_SCRATCH := $(LP_FORMAL_DIR)/test_enable_selftest
LP_TIED_RTL            := $(patsubst rtl_lp/tue_completion.v,$(LP_TEST_ENABLE_SCRATCH)/rtl/tue_completion.v,$(LP_RTL))
LP_COMPLETION_DAMAGE   := s/^\(\s*\.test_enable\s*\)(test_enable),/\1(e == 2 ? 1'b0 : test_enable),/

LP_STUCK_SCRATCH       := $(LP_FORMAL_DIR)/test_enable_stuck
LP_STUCK_RTL           := $(patsubst rtl_lp/tue_bank_group.v,$(LP_STUCK_SCRATCH)/rtl/tue_bank_group.v,$(patsubst rtl_lp/tue_group_fifo.v,$(LP_STUCK_SCRATCH)/rtl/tue_group_fifo.v,$(LP_RTL)))
LP_FIFO_DAMAGE         := -e 's/^\(\s*parameter POINTER_WIDTH = 2\)$$/\1, parameter STUCK_ENTRY = 0/' \
                          -e 's/^\(\s*\.test_enable\s*\)(test_enable),/\1(STUCK_ENTRY \&\& index == 0 ? 1'"'"'b1 : test_enable),/'
LP_GROUP_DAMAGE        := -e 's/^\(\s*\.POINTER_WIDTH (2)\)$$/\1, .STUCK_ENTRY (GROUP == 0)/'
LP_STUCK_GATE          := group\[0\]\.bank_group\.input_fifo\.store\[0\]\.entry_gate\.gate

lp-test-enable-selftest:
	@rm -rf $(LP_TEST_ENABLE_SCRATCH) && mkdir -p $(LP_TEST_ENABLE_SCRATCH)/rtl
	@sed -e "$(LP_COMPLETION_DAMAGE)" rtl_lp/tue_completion.v > $(LP_TEST_ENABLE_SCRATCH)/rtl/tue_completion.v
	@if [ $$(diff rtl_lp/tue_completion.v $(LP_TEST_ENABLE_SCRATCH)/rtl/tue_completion.v | grep -c '^>') -ne 1 ]; then \
	    echo "lp-test-enable-selftest: FAIL, the damage did not apply"; exit 1; fi
	@rm -rf $(LP_STUCK_SCRATCH) && mkdir -p $(LP_STUCK_SCRATCH)/rtl
	@sed $(LP_FIFO_DAMAGE) rtl_lp/tue_group_fifo.v > $(LP_STUCK_SCRATCH)/rtl/tue_group_fifo.v
	@sed $(LP_GROUP_DAMAGE) rtl_lp/tue_bank_group.v > $(LP_STUCK_SCRATCH)/rtl/tue_bank_group.v
	@if [ $$(diff rtl_lp/tue_group_fifo.v $(LP_STUCK_SCRATCH)/rtl/tue_group_fifo.v | grep -c '^>') -ne 2 ] || \
	    [ $$(diff rtl_lp/tue_bank_group.v $(LP_STUCK_SCRATCH)/rtl/tue_bank_group.v | grep -c '^>') -ne 1 ]; then \
	    echo "lp-test-enable-selftest: FAIL, the stuck-at damage did not apply"; exit 1; fi
	@status=0; \
	$(call lp_test_enable_run,test_enable_selftest,$(LP_TIED_RTL)); \
	    tied=$$?; \
	    verdict=$$(grep '^lp-test-enable: ' $(LP_TEST_ENABLE_SCRATCH)/check.log); \
	    if [ $$tied -ne 0 ] && echo "$$verdict" | grep -q 'input is high: completion.entry\[2\].entry_gate.gate (scan_en), completion.entry\[2\].entry_gate.gate (test_mode)$$'; then \
	        echo "lp-test-enable-selftest: PASS, the copy with completion entry 2's SE low fails: $${verdict#*FAIL, }"; \
	    else \
	        echo "lp-test-enable-selftest: FAIL, the copy with SE low gave: $${verdict:-no verdict}"; status=1; \
	    fi; \
	$(call lp_test_enable_run,test_enable_stuck,$(LP_STUCK_RTL)); \
	    stuck=$$?; \
	    verdict=$$(grep '^lp-test-enable: ' $(LP_STUCK_SCRATCH)/check.log); \
	    if [ $$stuck -ne 0 ] && echo "$$verdict" | grep -q 'scan_en and test_mode low: $(LP_STUCK_GATE)$$'; then \
	        echo "lp-test-enable-selftest: PASS, the copy with group 0's FIFO entry 0 SE stuck at 1 (mutant 20) fails: $${verdict#*FAIL, }"; \
	    else \
	        echo "lp-test-enable-selftest: FAIL, the copy with SE stuck at 1 gave: $${verdict:-no verdict}"; status=1; \
	    fi; \
	exit $$status

# ============================================================================
# Gate clocks
# ============================================================================

# Check of the RTL files $(2), logged as $(LP_FORMAL_DIR)/$(1)/check.log with
# each gate's clock in $(LP_FORMAL_DIR)/$(1)/sources.txt
define lp_gate_clocks_run
LP_GATE_CLOCKS_RTL="$(2)" LP_GATE_CLOCKS_OUT=$(LP_FORMAL_DIR)/$(1) \
	    $(LP_GATE_CLOCKS) > $(LP_FORMAL_DIR)/$(1)/check.log 2>&1
endef

lp-gate-clocks:
	@rm -rf $(LP_FORMAL_DIR)/gate_clocks && mkdir -p $(LP_FORMAL_DIR)/gate_clocks
	@$(call lp_gate_clocks_run,gate_clocks,$(LP_RTL)); \
	    status=$$?; \
	    verdict=$$(grep '^lp-gate-clocks: ' $(LP_FORMAL_DIR)/gate_clocks/check.log); \
	    case "$$status $$verdict" in \
	        "0 lp-gate-clocks: PASS, "*) echo "$$verdict";; \
	        *" lp-gate-clocks: FAIL, "*) echo "$$verdict"; exit 1;; \
	        *) tail -n 20 $(LP_FORMAL_DIR)/gate_clocks/check.log; \
	           echo "lp-gate-clocks: FAIL, no verdict (status $$status)"; exit 1;; \
	    esac

# The copy inverts the clock at the CLK pin of slot word 0's gate in group 4
# alone. The row issue has no group number of its own, so the damage reads
# GROUP of the enclosing tue_bank_group by an upward reference, which slang
# folds to a constant. The copy must fail on that gate and on no other.
LP_GATE_CLOCKS_SCRATCH := $(LP_FORMAL_DIR)/gate_clocks_selftest
LP_INVERTED_RTL        := $(patsubst rtl_lp/tue_row_issue.v,$(LP_GATE_CLOCKS_SCRATCH)/rtl/tue_row_issue.v,$(LP_RTL))
LP_ROW_ISSUE_DAMAGE    := /tue_clock_gate word_gate (/,/);/s/^\(\s*\.clk\s*\)(clk),/\1(s == 0 \&\& tue_bank_group.GROUP == 4 ? ~clk : clk),/
LP_INVERTED_GATE       := group[4].bank_group.row_issue.slot_words_data[0].word_gate.gate

lp-gate-clocks-selftest:
	@rm -rf $(LP_GATE_CLOCKS_SCRATCH) && mkdir -p $(LP_GATE_CLOCKS_SCRATCH)/rtl
	@sed -e '$(LP_ROW_ISSUE_DAMAGE)' rtl_lp/tue_row_issue.v > $(LP_GATE_CLOCKS_SCRATCH)/rtl/tue_row_issue.v
	@if [ $$(diff rtl_lp/tue_row_issue.v $(LP_GATE_CLOCKS_SCRATCH)/rtl/tue_row_issue.v | grep -c '^>') -ne 1 ]; then \
	    echo "lp-gate-clocks-selftest: FAIL, the damage did not apply"; exit 1; fi
	@$(call lp_gate_clocks_run,gate_clocks_selftest,$(LP_INVERTED_RTL)); \
	    status=$$?; \
	    verdict=$$(grep '^lp-gate-clocks: ' $(LP_GATE_CLOCKS_SCRATCH)/check.log); \
	    failed=$$(grep -c '  FAIL, ' $(LP_GATE_CLOCKS_SCRATCH)/sources.txt 2>/dev/null); \
	    passed=$$(grep -vc '  FAIL, ' $(LP_GATE_CLOCKS_SCRATCH)/sources.txt 2>/dev/null); \
	    if [ $$status -ne 0 ] && [ "$$failed" = 1 ] \
	        && echo "$$verdict" | grep -qF 'alone: $(LP_INVERTED_GATE) (from $$not at ' \
	        && echo "$$verdict" | grep -q ' at tue_row_issue\.v:[0-9.:-]*)$$'; then \
	        echo "lp-gate-clocks-selftest: PASS, the copy with group 4's slot word 0 gate on the inverted clock fails on that gate alone ($${verdict#*alone: }), $$passed other gates trace to their clock"; \
	    else \
	        echo "lp-gate-clocks-selftest: FAIL, the damaged copy gave: $${verdict:-no verdict}"; exit 1; \
	    fi

# ============================================================================
# Idle gating
# ============================================================================

# Check of the RTL files $(2), logged as $(LP_FORMAL_DIR)/$(1).log with the
# runtime on the verdict line. A run stopped at $(LP_TARGET_LIMIT) s leaves
# no verdict and fails.
define lp_gate_idle_run
start=$$(date +%s); \
	    LP_GATE_IDLE_RTL="$(2)" LP_GATE_IDLE_OUT=$(LP_FORMAL_DIR)/$(1) \
	    $(LP_GATE_IDLE) > $(LP_FORMAL_DIR)/$(1).log 2>&1; \
	    status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    verdict=$$(grep '^lp-gate-idle: ' $(LP_FORMAL_DIR)/$(1).log)
endef

lp-gate-idle:
	@rm -rf $(LP_FORMAL_DIR)/gate_idle $(LP_FORMAL_DIR)/gate_idle.log && mkdir -p $(LP_FORMAL_DIR)/gate_idle
	@$(call lp_gate_idle_run,gate_idle,$(LP_RTL)); \
	    case "$$status $$verdict" in \
	        "0 lp-gate-idle: PASS, "*) echo "$$verdict ($$seconds s)";; \
	        *" lp-gate-idle: FAIL, "*) echo "$$verdict ($$seconds s)"; exit 1;; \
	        *) tail -n 20 $(LP_FORMAL_DIR)/gate_idle.log; \
	           echo "lp-gate-idle: FAIL, no verdict (status $$status, $$seconds s)"; exit 1;; \
	    esac

# issue_active is taken out of the group gate's enable, so a row that waits
# for its permit or bubble stops the clock of a group that still has work.
# The copy must fail the idle step on the row issue's registers.
LP_GATE_IDLE_SCRATCH := $(LP_FORMAL_DIR)/gate_idle_selftest
LP_UNGATED_RTL       := $(patsubst rtl_lp/tue_bank_group.v,$(LP_GATE_IDLE_SCRATCH)/rtl/tue_bank_group.v,$(LP_RTL))
LP_BANK_GROUP_DAMAGE := s/ | issue_active | / | /

lp-gate-idle-selftest:
	@rm -rf $(LP_GATE_IDLE_SCRATCH) $(LP_GATE_IDLE_SCRATCH).log && mkdir -p $(LP_GATE_IDLE_SCRATCH)/rtl
	@sed -e '$(LP_BANK_GROUP_DAMAGE)' rtl_lp/tue_bank_group.v > $(LP_GATE_IDLE_SCRATCH)/rtl/tue_bank_group.v
	@if [ $$(diff rtl_lp/tue_bank_group.v $(LP_GATE_IDLE_SCRATCH)/rtl/tue_bank_group.v | grep -c '^>') -ne 1 ]; then \
	    echo "lp-gate-idle-selftest: FAIL, the damage did not apply"; exit 1; fi
	@$(call lp_gate_idle_run,gate_idle_selftest,$(LP_UNGATED_RTL)); \
	    if [ $$status -ne 0 ] && echo "$$verdict" | grep -q '^lp-gate-idle: FAIL, group [0-9]*, idle step: .*group\.row_issue\.'; then \
	        echo "lp-gate-idle-selftest: PASS, the copy without issue_active fails its idle step: $${verdict#*idle step: } ($$seconds s)"; \
	    else \
	        echo "lp-gate-idle-selftest: FAIL, the damaged copy gave: $${verdict:-no verdict (status $$status)} ($$seconds s)"; exit 1; \
	    fi
