# ----------------------------------------------------------------------------
# views.mk: hand-off views of a release and their timing check
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8

# One release a run. The ECO release sets VIEW_LEVEL=levuka_tue_eco, its own
# database and the patched Liberty and extraction rules. An empty
# VIEW_NETLIST or VIEW_SPEF has them written from the database.
VIEW_LEVEL     ?= levuka_tue
VIEW_DB        ?= $(BUILD)/flow/6_final.odb
VIEW_DEF       ?= $(VIEW_DB:.odb=.def)
VIEW_GDS       ?= $(VIEW_DB:.odb=.gds)
VIEW_CHAINS    ?= $(dir $(VIEW_DB))reports/scan_chains.txt
VIEW_NETLIST   ?=
VIEW_SPEF      ?=
VIEW_LIB_DIR   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEW_OUT   := $(BUILD)/views/$(VIEW_LEVEL)
VIEW_WORK  := $(VIEW_OUT)/work
VIEW_CHECK := $(VIEW_OUT)/check
VIEW_REPO  := views/$(VIEW_LEVEL)
VIEW_NAME  := $(VIEW_OUT)/$(VIEW_LEVEL)

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_SDC_IN  := $(wildcard constraints/*.sdc)

VIEW_NETLIST_SOURCE := $(or $(VIEW_NETLIST),$(VIEW_WORK)/netlist.v)
VIEW_SPEF_SOURCE    := $(or $(VIEW_SPEF),$(VIEW_WORK)/extracted.spef)

# Committed under views/<level>/, and the large ones listed by checksum
VIEW_SMALL := $(VIEW_NAME).lef \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc) \
              $(VIEW_NAME)_scan_chains.txt \
              $(VIEW_NAME)_north_pins.csv
VIEW_LARGE := $(VIEW_NAME).gds $(VIEW_NAME).def $(VIEW_NAME).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef)

VIEW_ENV = BUILD=$(BUILD) THREADS=$(THREADS) VIEW_LEVEL=$(VIEW_LEVEL) VIEW_OUT=$(VIEW_OUT) \
           VIEW_DB=$(VIEW_DB) VIEW_LIB_DIR=$(VIEW_LIB_DIR)

.PHONY: views views-commit views-check views-check-selftest

# A failed session leaves no output behind.
define view_session
	@mkdir -p $(VIEW_WORK)
	@echo "views: $(1) > $(VIEW_WORK)/$(2).log"
	@$(VIEW_ENV) $(3) openroad -exit -no_init -threads $(THREADS) $(1) > $(VIEW_WORK)/$(2).log 2>&1 || \
	    { tail -n 20 $(VIEW_WORK)/$(2).log; rm -f $@; exit 1; }
endef

# ============================================================================
# Layout views
# ============================================================================

# The DEF comes with its database.
$(VIEW_DEF): $(VIEW_DB)

$(VIEW_NAME).gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NAME).def: $(VIEW_DEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NAME).lef $(VIEW_NAME)_scan_chains.txt \
$(if $(VIEW_NETLIST),,$(VIEW_WORK)/netlist.v) $(if $(VIEW_SPEF),,$(VIEW_WORK)/extracted.spef) &: \
        $(VIEW_DB) $(VIEW_CHAINS) flow/views_layout.tcl flow/scan_cells.tcl flow/settings.tcl
	$(call view_session,flow/views_layout.tcl,layout,VIEW_CHAINS=$(VIEW_CHAINS) \
	    VIEW_NETLIST_OUT=$(if $(VIEW_NETLIST),,$(VIEW_WORK)/netlist.v) \
	    VIEW_SPEF_OUT=$(if $(VIEW_SPEF),,$(VIEW_WORK)/extracted.spef) VIEW_RCX_RULES=$(VIEW_RCX_RULES))

$(VIEW_NAME).v: $(VIEW_NETLIST_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

# The kit's extraction rules hold one process corner, so every corner gets
# the same parasitics. The date is cleared, so that the checksum of one
# layout stays the same from build to build.
$(VIEW_NAME)_%.spef: $(VIEW_SPEF_SOURCE)
	@mkdir -p $(@D)
	sed '1,10s/^\*DATE .*/*DATE ""/' $< > $@

# Generates the pin order of the release with the flow's own script
$(VIEW_NAME)_north_pins.csv: $(VIEW_DB) flow/pin_order.tcl
	$(call view_session,flow/pin_order.tcl,north_pins,FINAL_DB=$(VIEW_DB) PIN_ORDER=$@)

$(VIEW_OUT)/SHA256SUMS-large: $(VIEW_LARGE)
	cd $(VIEW_OUT) && sha256sum $(notdir $(VIEW_LARGE)) > $(notdir $@)

# ============================================================================
# Timing views
# ============================================================================

# Each mode as the timer applies it on the routed block, every port
# constraint written out
$(VIEW_NAME)_%.sdc: $(VIEW_SDC_IN) $(VIEW_DB) $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef) \
        flow/views_sdc.tcl flow/views_common.tcl
	$(call view_session,flow/views_sdc.tcl,sdc_$*,VIEW_MODE=$* VIEW_SDC=$@)

# The model leaves out the drivers that the block SDC assumes at its inputs,
# because the chip's own drivers take their place at the top level.
$(VIEW_WORK)/func_model.sdc: $(VIEW_SDC_IN)
	@mkdir -p $(@D)
	awk '/^source constraints\// { file = $$2; \
	         while ((status = (getline line < file)) > 0) print line; \
	         if (status < 0) exit 1; close(file); next } \
	     { print }' constraints/func.sdc | grep -v '^set_driving_cell' > $@
	grep -q '^create_clock' $@

# One corner a session, in func mode
$(VIEW_NAME)_%.lib: $(VIEW_WORK)/func_model.sdc $(VIEW_DB) $(VIEW_NAME)_%.spef flow/views_model.tcl flow/views_common.tcl
	$(call view_session,flow/views_model.tcl,model_$*,VIEW_CORNER=$* VIEW_MODEL_SDC=$< VIEW_LIBERTY=$@ VIEW_SPEF_IN=$(VIEW_NAME)_$*.spef)

# ============================================================================
# Release
# ============================================================================

# The views are built under build/views/<level>/. Sign-off's rebuilt check
# holds the committed small views to them, so only views-commit writes
# views/<level>/.
views: $(VIEW_SMALL) $(VIEW_OUT)/SHA256SUMS-large
	@echo "views: $(VIEW_LEVEL) in $(VIEW_OUT)"

views-commit: views
	@mkdir -p $(VIEW_REPO)
	cp $(VIEW_SMALL) $(VIEW_OUT)/SHA256SUMS-large $(VIEW_REPO)/
	@echo "views: small views and checksums of $(VIEW_LEVEL) copied to $(VIEW_REPO)"

# ============================================================================
# Black-box timing check
# ============================================================================

$(VIEW_CHECK)/flat_slacks.txt: $(VIEW_DB) $(VIEW_NAME)_ss.spef $(VIEW_SDC_IN) \
        tests/views/flat_timing.tcl tests/views/port_slack.tcl flow/views_common.tcl
	@mkdir -p $(@D)
	$(call view_session,tests/views/flat_timing.tcl,flat_timing,FLAT_SLACKS=$@ VIEW_SPEF_IN=$(VIEW_NAME)_ss.spef)

# The committed abstract and SS model against the flat routed timing
define blackbox
	@echo "$(1): tests/views/blackbox_timing.tcl > $(2)/blackbox.log"
	@$(VIEW_ENV) VIEW_LEF=$(VIEW_REPO)/$(VIEW_LEVEL).lef VIEW_LIBERTY=$(3) CHECK_DIR=$(2) \
	    FLAT_SLACKS=$(VIEW_CHECK)/flat_slacks.txt \
	    openroad -exit -no_init -threads $(THREADS) tests/views/blackbox_timing.tcl > $(2)/blackbox.log 2>&1
endef

views-check: $(VIEW_CHECK)/flat_slacks.txt $(VIEW_REPO)/$(VIEW_LEVEL).lef $(VIEW_REPO)/$(VIEW_LEVEL)_ss.lib
	@mkdir -p $(VIEW_CHECK)
	$(call blackbox,views-check,$(VIEW_CHECK),$(VIEW_REPO)/$(VIEW_LEVEL)_ss.lib); \
	    status=$$?; \
	    grep -E '^(abstract:|FAIL )' $(VIEW_CHECK)/blackbox.log; \
	    sed -n '/^Setup slack/,$$p' $(VIEW_CHECK)/blackbox.log | grep -v -E '^(FAIL |$$)'; \
	    grep -q '^blackbox: ' $(VIEW_CHECK)/blackbox.log || { tail -n 20 $(VIEW_CHECK)/blackbox.log; status=1; }; \
	    exit $$status

# A copy of the SS model with the setup arc of one port moved by 100 ps
# must fail, on that port.
VIEW_DAMAGED_PIN   ?= in_valid
VIEW_DAMAGED_GROUP ?= south_in

views-check-selftest: $(VIEW_CHECK)/flat_slacks.txt $(VIEW_REPO)/$(VIEW_LEVEL).lef $(VIEW_REPO)/$(VIEW_LEVEL)_ss.lib
	@mkdir -p $(VIEW_CHECK)/selftest
	tclsh tests/views/shift_arc.tcl $(VIEW_REPO)/$(VIEW_LEVEL)_ss.lib $(VIEW_CHECK)/selftest/damaged_ss.lib \
	    $(VIEW_DAMAGED_PIN) 100
	$(call blackbox,views-check-selftest,$(VIEW_CHECK)/selftest,$(VIEW_CHECK)/selftest/damaged_ss.lib); \
	    status=$$?; \
	    grep -E '^(FAIL|blackbox:)' $(VIEW_CHECK)/selftest/blackbox.log; \
	    if [ $$status -eq 0 ]; then echo "SELFTEST FAIL: the damaged model passed"; exit 1; fi; \
	    grep -q '^blackbox: FAIL' $(VIEW_CHECK)/selftest/blackbox.log || { echo "SELFTEST FAIL: no summary line"; exit 1; }; \
	    grep -q '^FAIL $(VIEW_DAMAGED_GROUP): $(VIEW_DAMAGED_PIN) differs' $(VIEW_CHECK)/selftest/blackbox.log \
	        || { echo "SELFTEST FAIL: $(VIEW_DAMAGED_PIN) did not fail on its moved arc"; exit 1; }; \
	    echo "SELFTEST PASS: the moved arc of $(VIEW_DAMAGED_PIN) failed $(VIEW_DAMAGED_GROUP)"
