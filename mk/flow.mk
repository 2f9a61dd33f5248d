# ----------------------------------------------------------------------------
# flow.mk: synthesis to global route, rerun on changed content
# ----------------------------------------------------------------------------

BUILD    ?= build
THREADS  ?= 8
ROUTE_THREADS ?= $(THREADS)
FLOW_DIR := $(BUILD)/flow

# RTL from design.json where it exists
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.v)))

FLOW_ENV    := BUILD=$(BUILD) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)"
# A session of the detailed router, on ROUTE_THREADS cores
ROUTE_TOOL  := env THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS)
FLOW_COMMON := flow/settings.tcl flow/common.tcl
# The constraints that the stages read. The shift mode's own file is read by
# sign-off alone.
FLOW_SDC    := constraints/func.sdc constraints/levuka_tue.sdc constraints/scan.sdc

.PHONY: synth floorplan pdn place cts groute route eco fix final gds check-floorplan check-floorplan-selftest flow-always

synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn:       $(FLOW_DIR)/2_pdn.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
groute:    $(FLOW_DIR)/5_groute.odb
route:     $(FLOW_DIR)/6_route.odb
eco:       $(FLOW_DIR)/6_eco.odb
fix:       $(FLOW_DIR)/6_fix.odb
final:     $(FLOW_DIR)/6_final.odb
gds:       $(FLOW_DIR)/6_final.gds

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A failed stage leaves no output behind.
define stage
	@echo "$(1): $(2) > $(FLOW_DIR)/logs/$(1).log"
	@$(FLOW_ENV) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || \
	    { tail -n 20 $(FLOW_DIR)/logs/$(1).log; rm -f $@; exit 1; }
endef

$(FLOW_DIR)/synth.sum: flow-always
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/settings.tcl,$(RTL_FILES) $(FLOW_HOME))

$(FLOW_DIR)/synth_ports.sum: $(FLOW_DIR)/1_synth.v flow-always
	$(call stamp,$< flow/synth_ports.tcl flow/settings.tcl,$(FLOW_HOME))

$(FLOW_DIR)/floorplan.sum: $(FLOW_DIR)/1_synth.v flow-always
	$(call stamp,$< flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/2_floorplan.odb flow-always
	$(call stamp,$< flow/pdn.tcl flow/pdn_grid.tcl $(FLOW_COMMON),$(FLOW_HOME))

$(FLOW_DIR)/place.sum: $(FLOW_DIR)/2_pdn.odb flow-always
	$(call stamp,$< flow/place.tcl flow/scan_stitch.tcl flow/scan_cells.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/3_place.odb flow-always
	$(call stamp,$< flow/cts.tcl flow/clock_slew.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/groute.sum: $(FLOW_DIR)/4_cts.odb flow-always
	$(call stamp,$< flow/groute.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/route.sum: $(FLOW_DIR)/5_groute.odb flow-always
	$(call stamp,$< flow/route.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/6_route.odb flow-always
	$(call stamp,$< flow/extract.tcl flow/eco.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/fix.sum: $(FLOW_DIR)/6_eco.odb flow-always
	$(call stamp,$< flow/extract.tcl flow/fix.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/final.sum: $(FLOW_DIR)/6_fix.odb flow-always
	$(call stamp,$< flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(FLOW_DIR)/gds.sum: $(FLOW_DIR)/6_final.odb flow-always
	$(call stamp,$(FLOW_DIR)/6_final.def flow/gds.py flow/settings.tcl,$(FLOW_HOME))

# ============================================================================
# Stages
# ============================================================================

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.sum
	$(call stage,synth,yosys -c flow/synth.tcl)

# The sign-off's copy of the synthesized netlist, with bus ports
$(FLOW_DIR)/1_synth_bus.v: $(FLOW_DIR)/synth_ports.sum
	$(call stage,synth_ports,env PORTS_STEP=rename openroad -exit -no_init flow/synth_ports.tcl)
	@$(FLOW_ENV) PORTS_STEP=write openroad -exit -no_init flow/synth_ports.tcl >> $(FLOW_DIR)/logs/synth_ports.log 2>&1 || \
	    { tail -n 20 $(FLOW_DIR)/logs/synth_ports.log; rm -f $@; exit 1; }

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call stage,floorplan,openroad -exit -no_init -threads $(THREADS) flow/floorplan.tcl)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.sum
	$(call stage,pdn,openroad -exit -no_init -threads $(THREADS) flow/pdn.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sum
	$(call stage,place,openroad -exit -no_init -threads $(THREADS) flow/place.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sum
	$(call stage,cts,openroad -exit -no_init -threads $(THREADS) flow/cts.tcl)

$(FLOW_DIR)/5_groute.odb: $(FLOW_DIR)/groute.sum
	$(call stage,groute,openroad -exit -no_init -threads $(THREADS) flow/groute.tcl)

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/route.sum
	$(call stage,route,$(ROUTE_TOOL) flow/route.tcl)

# Repairs only what the extracted timing misses
$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/eco.sum
	$(call stage,eco,env EXTRACT_START=6_route openroad -exit -no_init -threads $(THREADS) flow/extract.tcl)
	@$(FLOW_ENV) $(ROUTE_TOOL) flow/eco.tcl >> $(FLOW_DIR)/logs/eco.log 2>&1 || \
	    { tail -n 20 $(FLOW_DIR)/logs/eco.log; rm -f $@; exit 1; }


# Repairs the electrical misses that the ECO's reroute left, on parasitics
# extracted in a session of their own, and routes only the changed nets
$(FLOW_DIR)/6_fix.odb: $(FLOW_DIR)/fix.sum
	$(call stage,fix,env EXTRACT_START=6_eco EXTRACT_NAME=6_fix_start openroad -exit -no_init -threads $(THREADS) flow/extract.tcl)
	@$(FLOW_ENV) FIX_LOG=$(FLOW_DIR)/logs/fix.log $(ROUTE_TOOL) flow/fix.tcl >> $(FLOW_DIR)/logs/fix.log 2>&1 || \
	    { tail -n 20 $(FLOW_DIR)/logs/fix.log; rm -f $@; exit 1; }

# The DEF and netlist come with the final database. With ORIGINAL_ARCHIVE=1
# the three come from the compressed copy in archive/ instead
# (mk/original_archive.mk), checked against the checksums stored with it,
# and no stage before them runs.
ifeq ($(ORIGINAL_ARCHIVE),1)
$(FLOW_DIR)/archive.sum: flow-always
	$(call stamp,archive/levuka_tue_6_final.odb.xz archive/levuka_tue_6_final.v.xz archive/SHA256SUMS,)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/archive.sum
	$(call archive_restore)
else
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.sum
	$(call stage,final,env FINAL_START=6_fix openroad -exit -no_init -threads $(THREADS) flow/final.tcl)
endif

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.sum
	$(call stage,gds,klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/6_final.def \
	    -rd out=$@ -rd top=levuka_tue)

# ============================================================================
# Stream comparison
# ============================================================================

.PHONY: gds-compare gds-compare-selftest

GDS_COMPARE := $(BUILD)/gds_compare
GDS_LEVELS  ?= 6_final 7_final
GDS_STREAM   = klayout -zz -r flow/gds.py -rd top=levuka_tue

# Each GDS against a stream of its DEF with time stamps, as up to release
# 1.0, and against a second stream without them, which must repeat its bytes
gds-compare:
	@mkdir -p $(GDS_COMPARE)
	@status=0; \
	for level in $(GDS_LEVELS); do \
	    gds=$(FLOW_DIR)/$$level.gds; def=$(FLOW_DIR)/$$level.def; out=$(GDS_COMPARE)/$$level; \
	    $(GDS_STREAM) -rd def_file=$$def -rd out=$${out}_stamped.gds -rd timestamps=1 > $$out.log 2>&1 \
	        && $(GDS_STREAM) -rd def_file=$$def -rd out=$${out}_again.gds >> $$out.log 2>&1 \
	        || { echo "gds-compare: FAIL, $$level could not be streamed"; tail -n 5 $$out.log; status=1; continue; }; \
	    if strmcmp $$gds $${out}_stamped.gds > $${out}_strmcmp.txt 2>&1; then shapes=equal; else shapes=differ; status=1; fi; \
	    if cmp -s $$gds $${out}_again.gds; then bytes=repeat; else bytes=differ; status=1; fi; \
	    stamps=$$(cmp -l $$gds $${out}_stamped.gds 2>/dev/null | wc -l); \
	    sizes=$$(stat -c %s $$gds $${out}_stamped.gds | uniq | wc -l); \
	    echo "gds-compare: $$level shapes $$shapes against the stamped stream, $$stamps bytes differ" \
	        "$$([ $$sizes -eq 1 ] && echo 'at equal size' || echo 'and the sizes differ')," \
	        "second stream bytes $$bytes, sha256 $$(sha256sum < $$gds | cut -c1-64)"; \
	done; \
	if [ $$status -eq 0 ]; then echo "gds-compare: PASS"; else echo "gds-compare: FAIL"; fi; \
	exit $$status

# strmcmp must find the one shape that a damaged copy lacks.
gds-compare-selftest:
	@mkdir -p $(GDS_COMPARE)
	@level=$(firstword $(GDS_LEVELS)); out=$(GDS_COMPARE)/selftest_$$level; \
	klayout -zz -r tests/gds/damage_gds.py -rd gds_in=$(FLOW_DIR)/$$level.gds -rd gds_out=$$out.gds > $$out.log 2>&1 \
	    || { echo "gds-compare-selftest: FAIL, no damaged copy"; tail -n 5 $$out.log; exit 1; }; \
	if strmcmp $(FLOW_DIR)/$$level.gds $$out.gds > $${out}_strmcmp.txt 2>&1; then \
	    echo "gds-compare-selftest: FAIL, strmcmp found the damaged copy equal"; exit 1; \
	elif grep -q 'Layouts differ' $${out}_strmcmp.txt; then \
	    echo "gds-compare-selftest: PASS, strmcmp finds the copy that lacks $$(tail -n 1 $$out.log | cut -d' ' -f3-)"; \
	else \
	    echo "gds-compare-selftest: FAIL, strmcmp stopped without a verdict"; tail -n 5 $${out}_strmcmp.txt; exit 1; \
	fi

# ============================================================================
# Drop analysis
# ============================================================================

.PHONY: ir

# The flow's own static drop on the placed design, timer power unless
# IR_POWER names a sign-off run's per-instance table
IR_DB ?= $(FLOW_DIR)/3_place.odb
ir: $(IR_DB)
	$(FLOW_ENV) IR_DB=$(IR_DB) IR_POWER="$(IR_POWER)" openroad -exit -no_init -threads $(THREADS) \
	    flow/ir.tcl > $(FLOW_DIR)/logs/ir.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/ir.log; exit 1; }

# ============================================================================
# Floorplan targets
# ============================================================================

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOW_ENV) openroad -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl

# The check on a copy whose scan multiplexer is bypassed must fail on it
FLOORPLAN_SELFTEST := $(BUILD)/selftest/floorplan
check-floorplan-selftest: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOORPLAN_SELFTEST)
	PLACED_DB=$< DAMAGED_DB=$(FLOORPLAN_SELFTEST)/bypassed.odb openroad -exit -no_init \
	    tests/floorplan/bypass_scan_mux.tcl > $(FLOORPLAN_SELFTEST)/bypass.log 2>&1 \
	    || { echo "check-floorplan-selftest: FAIL, no damaged copy"; tail -n 5 $(FLOORPLAN_SELFTEST)/bypass.log; exit 1; }
	@if $(FLOW_ENV) PLACED_DB=$(FLOORPLAN_SELFTEST)/bypassed.odb openroad -exit -no_init -threads $(THREADS) \
	        flow/check_floorplan.tcl > $(FLOORPLAN_SELFTEST)/check.log 2>&1; then \
	    echo "check-floorplan-selftest: FAIL, the check passed the bypassed copy"; exit 1; \
	elif grep -q '^FAIL scan_flops: 1 flops without scan: reg_port/acknowledge_sync/first_stage$$' $(FLOORPLAN_SELFTEST)/check.log; then \
	    echo "check-floorplan-selftest: PASS, the check finds the flop without scan"; \
	else \
	    echo "check-floorplan-selftest: FAIL, the check failed for another reason"; tail -n 5 $(FLOORPLAN_SELFTEST)/check.log; exit 1; \
	fi

# ============================================================================
# Layout picture
# ============================================================================

.PHONY: picture-routed picture-routed-eco

# Generates doc/images/routed.png and routed_eco.png, which are committed
picture-routed: $(FLOW_DIR)/6_final.gds
	PICTURE_GDS=$< PICTURE_PNG=doc/images/routed.png klayout -zz -r flow/picture_routed.py

picture-routed-eco: $(FLOW_DIR)/7_final.gds
	PICTURE_GDS=$< PICTURE_PNG=doc/images/routed_eco.png klayout -zz -r flow/picture_routed.py
