# ----------------------------------------------------------------------------
# kit.mk: late kit update, its timing and its checks
# ----------------------------------------------------------------------------

BUILD        ?= build
THREADS      ?= 8
KIT_DIR      := $(BUILD)/kit
KIT_STA_DIR  := $(BUILD)/kit_sta
KIT_SELFTEST := $(BUILD)/kit_selftest
CORNER       ?= SS

# The routed database timed on the updated kit, and the frozen views that
# the ECO's own views are held to
KIT_STA_DB   ?= $(BUILD)/flow/6_eco.odb
FROZEN_V     ?= $(BUILD)/flow/6_final.v
FROZEN_DEF   ?= $(BUILD)/flow/6_final.def
ECO_V        ?= $(BUILD)/flow/7_final.v
ECO_DEF      ?= $(BUILD)/flow/7_final.def

.PHONY: kit check-kit check-kit-selftest kit-sta kit-sta-all \
        check-banned check-banned-selftest check-srams check-srams-selftest

# ============================================================================
# Updated kit
# ============================================================================

# The installed kit is read, never written. The update is rebuilt when its
# script or the flow settings change.
kit: $(KIT_DIR)/kit_update.tcl

$(KIT_DIR)/kit_update.tcl: flow/kit_update.py flow/settings.tcl
	@mkdir -p $(KIT_DIR)
	@python3 flow/kit_update.py $(KIT_DIR) || { rm -f $@; exit 1; }

check-kit: $(KIT_DIR)/kit_update.tcl
	python3 tests/kit/check_kit_update.py --kit $(KIT_DIR)

check-kit-selftest: $(KIT_DIR)/kit_update.tcl
	python3 tests/kit/check_kit_update.py --kit $(KIT_DIR) --selftest $(KIT_SELFTEST)/kit

# ============================================================================
# Timing on the updated kit
# ============================================================================

# One session for each mode at one corner (CORNER=SS, TT or FF). The
# database is not a prerequisite, so that asking for the timing never starts
# a layout stage.
kit-sta: $(KIT_DIR)/kit_update.tcl
	@mkdir -p $(KIT_STA_DIR)
	@for mode in func shift; do \
	    log=$(KIT_STA_DIR)/kit_sta_$(CORNER)_$$mode.log; \
	    echo "kit-sta: flow/eco_kit_sta.tcl, $$mode at $(CORNER) > $$log"; \
	    BUILD=$(BUILD) THREADS=$(THREADS) CORNER=$(CORNER) MODE=$$mode KIT=$(KIT_DIR) \
	        KIT_STA_DB=$(KIT_STA_DB) KIT_STA_DIR=$(KIT_STA_DIR) \
	        openroad -exit -no_init -threads $(THREADS) flow/eco_kit_sta.tcl > $$log 2>&1 \
	        || { tail -n 20 $$log; exit 1; }; \
	    cat $(KIT_STA_DIR)/kit_sta_$(CORNER)_$$mode.txt; \
	done

# The corners run one after another, to keep to one timing session.
kit-sta-all:
	$(MAKE) --no-print-directory kit-sta CORNER=SS
	$(MAKE) --no-print-directory kit-sta CORNER=TT
	$(MAKE) --no-print-directory kit-sta CORNER=FF

# ============================================================================
# ECO views against the ban and the frozen layout
# ============================================================================

check-banned: $(KIT_DIR)/kit_update.tcl
	python3 tests/kit/check_banned.py $(ECO_V) $(KIT_DIR)/dont_use.txt

check-banned-selftest: $(KIT_DIR)/kit_update.tcl
	python3 tests/kit/check_banned.py $(FROZEN_V) $(KIT_DIR)/dont_use.txt --selftest $(KIT_SELFTEST)/banned

# Clock-tree cells resized, moved, added or removed by the ECO
.PHONY: kit-clock-changes
kit-clock-changes:
	python3 flow/clock_changes.py $(FROZEN_DEF) $(ECO_DEF) $(FLOW_DIR)/reports/kit_clock_changes.txt
	tail -n 4 $(FLOW_DIR)/reports/kit_clock_changes.txt

# Cells added, removed and resized by the ECO, counted by master
.PHONY: kit-cell-changes
kit-cell-changes:
	python3 flow/cell_changes.py $(FROZEN_DEF) $(ECO_DEF) $(FLOW_DIR)/reports/kit_cell_changes.txt

check-srams:
	python3 tests/kit/check_srams.py $(FROZEN_DEF) $(ECO_DEF)

check-srams-selftest:
	python3 tests/kit/check_srams.py $(FROZEN_DEF) --selftest $(KIT_SELFTEST)/srams

# ============================================================================
# ECO release on the updated kit
# ============================================================================

.PHONY: kit-eco kit-fix kit-final kit-gds

KIT_ENV := KIT=$(abspath $(KIT_DIR))

kit-eco:   $(FLOW_DIR)/7_eco.odb
kit-fix:   $(FLOW_DIR)/7_fix.odb
kit-final: $(FLOW_DIR)/7_final.odb
kit-gds:   $(FLOW_DIR)/7_final.gds

# A full build makes both releases.
gds: kit-gds

$(FLOW_DIR)/kit_eco.sum: $(FLOW_DIR)/6_final.odb $(KIT_DIR)/kit_update.tcl flow-always
	$(call stamp,$< $(KIT_DIR)/kit_update.tcl flow/extract.tcl flow/eco.tcl flow/kit_swap.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/kit_fix.sum: $(FLOW_DIR)/7_eco.odb $(KIT_DIR)/kit_update.tcl flow-always
	$(call stamp,$< $(KIT_DIR)/kit_update.tcl flow/extract.tcl flow/fix.tcl flow/kit_fix.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/kit_final.sum: $(FLOW_DIR)/7_fix.odb flow-always
	$(call stamp,$< flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/kit_gds.sum: $(FLOW_DIR)/7_final.odb flow-always
	$(call stamp,$(FLOW_DIR)/7_final.def flow/gds.py flow/settings.tcl,$(FLOW_HOME))

# The frozen routed database is the start. Banned cells are replaced in the
# first repair round, and only changed nets are routed again.
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/kit_eco.sum
	$(call stage,kit_eco,env $(KIT_ENV) EXTRACT_START=6_final EXTRACT_NAME=7_eco_start \
	    openroad -exit -no_init -threads $(THREADS) flow/extract.tcl)
	@$(FLOW_ENV) $(KIT_ENV) ECO_START=6_final ECO_SPEF=7_eco_start ECO_NAME=7_eco ECO_EDIT=flow/kit_swap.tcl \
	    $(ROUTE_TOOL) flow/eco.tcl >> $(FLOW_DIR)/logs/kit_eco.log 2>&1 || \
	    { tail -n 20 $(FLOW_DIR)/logs/kit_eco.log; rm -f $@; exit 1; }


$(FLOW_DIR)/7_fix.odb: $(FLOW_DIR)/kit_fix.sum
	$(call stage,kit_fix,env $(KIT_ENV) EXTRACT_START=7_eco EXTRACT_NAME=7_fix_start \
	    openroad -exit -no_init -threads $(THREADS) flow/extract.tcl)
	@$(FLOW_ENV) $(KIT_ENV) FIX_START=7_eco FIX_NAME=7_fix FIX_LOG=$(FLOW_DIR)/logs/kit_fix.log \
	    $(ROUTE_TOOL) flow/kit_fix.tcl >> $(FLOW_DIR)/logs/kit_fix.log 2>&1 || \
	    { tail -n 20 $(FLOW_DIR)/logs/kit_fix.log; rm -f $@; exit 1; }

$(FLOW_DIR)/7_final.odb: $(FLOW_DIR)/kit_final.sum
	$(call stage,kit_final,env $(KIT_ENV) FINAL_START=7_fix FINAL_NAME=7_final \
	    openroad -exit -no_init -threads $(THREADS) flow/final.tcl)

$(FLOW_DIR)/7_final.gds: $(FLOW_DIR)/kit_gds.sum
	$(call stage,kit_gds,klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/7_final.def \
	    -rd out=$@ -rd top=levuka_tue)
