# ----------------------------------------------------------------------------
# lp.mk: the low-power level levuka_tue_lp, synthesis to GDS on the updated kit
# ----------------------------------------------------------------------------

# The level's RTL is designs/levuka_tue_lp.json: the frozen units of rtl/
# and the changed ones of rtl_lp/. Its stages run the released stage
# scripts through flow/lp/stage.tcl, which adds flow/lp/settings.tcl to
# them, and its own floorplan, scan stitch and clock-tree scripts from
# flow/lp/. Its databases lie in $(BUILD)/lp/flow.

LP_LEVEL  ?= lp
LP_DESIGN := designs/levuka_tue_$(LP_LEVEL).json
LP_BUILD  := $(BUILD)/$(LP_LEVEL)
LP_DIR    := $(LP_BUILD)/flow
LP_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_REF   := $(FLOW_DIR)/2_floorplan.odb

LP_ENV    := BUILD=$(LP_BUILD) THREADS=$(THREADS) RTL_FILES="$(LP_RTL)" \
             LP_KIT=$(abspath $(KIT_DIR)) LP_FLOORPLAN_REF=$(abspath $(LP_REF))
LP_COMMON := $(FLOW_COMMON) flow/lp/settings.tcl flow/lp/stage.tcl $(KIT_DIR)/kit_update.tcl
LP_TCL    := openroad -exit -no_init -threads $(THREADS) flow/lp/stage.tcl
# A session of the detailed router, on ROUTE_THREADS cores
LP_ROUTE_TCL := env THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/lp/stage.tcl

.PHONY: lp lp-synth lp-floorplan lp-pdn lp-place lp-cts lp-groute lp-route lp-fix lp-hold lp-final lp-gds

lp:           lp-gds
lp-synth:     $(LP_DIR)/1_synth.v
lp-floorplan: $(LP_DIR)/2_floorplan.odb
lp-pdn:       $(LP_DIR)/2_pdn.odb
lp-place:     $(LP_DIR)/3_place.odb
lp-cts:       $(LP_DIR)/4_cts.odb
lp-groute:    $(LP_DIR)/5_groute.odb
lp-route:     $(LP_DIR)/6_route.odb
lp-fix:       $(LP_DIR)/6_fix.odb
lp-hold:      $(LP_DIR)/6_hold.odb
lp-final:     $(LP_DIR)/6_final.odb
lp-gds:       $(LP_DIR)/6_final.gds

# A full build makes every level, one routing stage at a time.
gds: lp-gds

# ============================================================================
# Content stamps
# ============================================================================

$(LP_DIR)/synth.sum: $(KIT_DIR)/kit_update.tcl flow-always
	$(call stamp,$(LP_RTL) $(LP_DESIGN) flow/synth.tcl $(LP_COMMON),$(LP_RTL) $(FLOW_HOME))

$(LP_DIR)/synth_ports.sum: $(LP_DIR)/1_synth.v flow-always
	$(call stamp,$< flow/synth_ports.tcl $(LP_COMMON),$(FLOW_HOME))

$(LP_DIR)/floorplan.sum: $(LP_DIR)/1_synth.v $(LP_REF) flow-always
	$(call stamp,$< $(LP_REF) flow/lp/floorplan.tcl flow/scan_swap.tcl $(LP_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(LP_DIR)/pdn.sum: $(LP_DIR)/2_floorplan.odb flow-always
	$(call stamp,$< flow/pdn.tcl flow/pdn_grid.tcl $(LP_COMMON),$(FLOW_HOME))

$(LP_DIR)/place.sum: $(LP_DIR)/2_pdn.odb flow-always
	$(call stamp,$< flow/place.tcl flow/lp/scan_stitch.tcl flow/scan_cells.tcl $(LP_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(LP_DIR)/cts.sum: $(LP_DIR)/3_place.odb flow-always
	$(call stamp,$< flow/lp/cts.tcl flow/clock_slew.tcl $(LP_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(LP_DIR)/groute.sum: $(LP_DIR)/4_cts.odb flow-always
	$(call stamp,$< flow/lp/groute.tcl $(LP_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(LP_DIR)/route.sum: $(LP_DIR)/5_groute.odb flow-always
	$(call stamp,$< flow/route.tcl $(LP_COMMON) $(FLOW_SDC),$(FLOW_HOME))

# The level has one repair after routing (flow/lp/fix.tcl), in place of
# the released ECO and fix stages: see that script's head.
$(LP_DIR)/fix.sum: $(LP_DIR)/6_route.odb flow-always
	$(call stamp,$< flow/extract.tcl flow/lp/fix.tcl $(LP_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(LP_DIR)/hold.sum: $(LP_DIR)/6_fix.odb flow-always
	$(call stamp,$< flow/extract.tcl flow/lp/hold.tcl $(LP_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(LP_DIR)/final.sum: $(LP_DIR)/6_hold.odb flow-always
	$(call stamp,$< flow/final.tcl $(LP_COMMON) $(FLOW_SDC),$(FLOW_HOME))

$(LP_DIR)/gds.sum: $(LP_DIR)/6_final.odb flow-always
	$(call stamp,$(LP_DIR)/6_final.def flow/gds.py flow/settings.tcl,$(FLOW_HOME))

# ============================================================================
# Stages
# ============================================================================

# A failed stage leaves no output behind.
define lp_stage
	@echo "lp $(1): $(2) > $(LP_DIR)/logs/$(1).log"
	@$(LP_ENV) $(2) > $(LP_DIR)/logs/$(1).log 2>&1 || \
	    { tail -n 20 $(LP_DIR)/logs/$(1).log; rm -f $@; exit 1; }
endef

define lp_more
	@$(LP_ENV) $(1) >> $(LP_DIR)/logs/$(2).log 2>&1 || \
	    { tail -n 20 $(LP_DIR)/logs/$(2).log; rm -f $@; exit 1; }
endef

$(LP_DIR)/1_synth.v: $(LP_DIR)/synth.sum
	$(call lp_stage,synth,env LP_STAGE=flow/synth.tcl yosys -c flow/lp/stage.tcl)

$(LP_DIR)/1_synth_bus.v: $(LP_DIR)/synth_ports.sum
	$(call lp_stage,synth_ports,env LP_STAGE=flow/synth_ports.tcl PORTS_STEP=rename $(LP_TCL))
	$(call lp_more,env LP_STAGE=flow/synth_ports.tcl PORTS_STEP=write $(LP_TCL),synth_ports)

$(LP_DIR)/2_floorplan.odb: $(LP_DIR)/floorplan.sum
	$(call lp_stage,floorplan,env LP_STAGE=flow/lp/floorplan.tcl $(LP_TCL))

$(LP_DIR)/2_pdn.odb: $(LP_DIR)/pdn.sum
	$(call lp_stage,pdn,env LP_STAGE=flow/pdn.tcl $(LP_TCL))

$(LP_DIR)/3_place.odb: $(LP_DIR)/place.sum
	$(call lp_stage,place,env LP_STAGE=flow/place.tcl $(LP_TCL))

$(LP_DIR)/4_cts.odb: $(LP_DIR)/cts.sum
	$(call lp_stage,cts,env LP_STAGE=flow/lp/cts.tcl $(LP_TCL))

$(LP_DIR)/5_groute.odb: $(LP_DIR)/groute.sum
	$(call lp_stage,groute,env LP_STAGE=flow/lp/groute.tcl $(LP_TCL))

$(LP_DIR)/6_route.odb: $(LP_DIR)/route.sum
	$(call lp_stage,route,env LP_STAGE=flow/route.tcl $(LP_ROUTE_TCL))

$(LP_DIR)/6_fix.odb: $(LP_DIR)/fix.sum
	$(call lp_stage,fix,env LP_STAGE=flow/extract.tcl EXTRACT_START=6_route EXTRACT_NAME=6_fix_start $(LP_TCL))
	$(call lp_more,env LP_STAGE=flow/lp/fix.tcl FIX_LOG=$(LP_DIR)/logs/fix.log $(LP_ROUTE_TCL),fix)

$(LP_DIR)/6_hold.odb: $(LP_DIR)/hold.sum
	$(call lp_stage,hold,env LP_STAGE=flow/extract.tcl EXTRACT_START=6_fix EXTRACT_NAME=6_hold_start $(LP_TCL))
	$(call lp_more,env LP_STAGE=flow/lp/hold.tcl $(LP_ROUTE_TCL),hold)

$(LP_DIR)/6_final.odb: $(LP_DIR)/final.sum
	$(call lp_stage,final,env LP_STAGE=flow/final.tcl FINAL_START=6_hold $(LP_TCL))

$(LP_DIR)/6_final.gds: $(LP_DIR)/gds.sum
	$(call lp_stage,gds,klayout -zz -r flow/gds.py -rd def_file=$(LP_DIR)/6_final.def \
	    -rd out=$@ -rd top=levuka_tue)

# ============================================================================
# Power estimate before routing
# ============================================================================

.PHONY: lp-power-estimate

# Power of a stage database of the level before routing. Its netlist is
# simulated on the bench's workload by the sign-off power check, which then
# stops at extraction, since the stage has no routed wires. The estimate
# reads that activity with wires estimated from placement.
LP_ESTIMATE_STAGE ?= 4_cts
LP_ESTIMATE_DIR   := $(LP_BUILD)/estimate
LP_ESTIMATE_DB     = $(LP_ESTIMATE_DIR)/$(LP_ESTIMATE_STAGE)
LP_ACTIVITY        = $(LP_ESTIMATE_DB)_power/activity/activity.tcl
lp-power-estimate: $(LP_DIR)/$(LP_ESTIMATE_STAGE).odb
	@mkdir -p $(LP_ESTIMATE_DIR)
	@ESTIMATE_START=$< ESTIMATE_DB=$(LP_ESTIMATE_DB).odb \
	    openroad -exit -no_init flow/lp/estimate_db.tcl > $(LP_ESTIMATE_DB).log 2>&1 \
	    || { tail -n 20 $(LP_ESTIMATE_DB).log; exit 1; }
	@rm -f $(LP_ACTIVITY)
	-@$(SIGNOFF) run signoff/levuka_tue_lp.toml --only power -D database=$(LP_ESTIMATE_DB) \
	    --out $(LP_ESTIMATE_DB)_power -j 4 > $(LP_ESTIMATE_DB)_power.log 2>&1
	@grep -q "extraction found no routed net" $(LP_ESTIMATE_DB)_power.log && [ -s $(LP_ACTIVITY) ] \
	    || { echo "lp-power-estimate: FAIL, no workload activity of $(LP_ESTIMATE_STAGE)"; tail -n 5 $(LP_ESTIMATE_DB)_power.log; exit 1; }
	@$(LP_ENV) ESTIMATE_DB=$(LP_ESTIMATE_DB).odb ESTIMATE_ACTIVITY=$(LP_ACTIVITY) \
	    ESTIMATE_REPORT=$(LP_ESTIMATE_DB)_power.txt LP_STAGE=flow/lp/power_estimate.tcl \
	    $(LP_TCL) > $(LP_ESTIMATE_DB)_estimate.log 2>&1 \
	    || { tail -n 20 $(LP_ESTIMATE_DB)_estimate.log; exit 1; }
	@tail -n 6 $(LP_ESTIMATE_DB)_power.txt

# ============================================================================
# Layout picture
# ============================================================================

.PHONY: picture-routed-lp picture-layout-lp

# Generates doc/images/routed_lp.png, which is committed
picture-routed-lp: $(LP_DIR)/6_final.gds
	PICTURE_GDS=$< PICTURE_PNG=doc/images/routed_lp.png klayout -zz -r flow/picture_routed.py

# Generates doc/images/layout_lp.png, the README's picture, which is
# committed: units, SRAMs and signal pins of the final DEF, without wires
picture-layout-lp: $(LP_DIR)/6_final.odb
	PICTURE_DEF=$(LP_DIR)/6_final.def PICTURE_LAYOUT=doc/images/layout_lp.png PICTURE_WIDTH=1600 \
	    klayout -zz -r flow/picture_units.py

# ============================================================================
# Scan links across clock nets
# ============================================================================

.PHONY: lp-chain-links

# Generates runs/reports/<run>_chain_links.txt, which is committed
LINKS_RUN ?= run
lp-chain-links: $(LP_DIR)/6_final.odb
	LINKS_DB=$< LINKS_CHAINS=$(LP_DIR)/reports/scan_chains.txt \
	    LINKS_REPORT=runs/reports/$(shell echo $(LINKS_RUN) | tr A-Z a-z)_chain_links.txt \
	    openroad -exit -no_init flow/lp/chain_links.tcl
