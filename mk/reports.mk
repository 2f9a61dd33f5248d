# ----------------------------------------------------------------------------
# reports.mk: clock, exception and unit reports and pictures
# ----------------------------------------------------------------------------

BUILD       ?= build
THREADS     ?= 8
REPORT_DIR  := $(BUILD)/flow/reports
REPORT_LOGS := $(BUILD)/flow/logs
REPORT_DB   ?= $(BUILD)/flow/6_fix.odb
REPORT_SPEF ?= $(BUILD)/flow/6_fix_start.spef
PLACED_DB   ?= $(BUILD)/flow/3_place.odb
PICTURE_DB  ?= $(PLACED_DB)
REPORT_ENV   = BUILD=$(BUILD) THREADS=$(THREADS)

.PHONY: reports clock-report exception-report unit-cells picture-units picture-density

reports: clock-report exception-report unit-cells picture-units picture-density

$(REPORT_DIR) $(REPORT_LOGS):
	mkdir -p $@

# An openroad report run, its log kept and its output removed on failure
define report_run
	@echo "$(1): $(2) > $(REPORT_LOGS)/$(1).log"
	@$(REPORT_ENV) $(3) openroad -exit -no_init -threads $(THREADS) $(2) > $(REPORT_LOGS)/$(1).log 2>&1 || \
	    { tail -n 20 $(REPORT_LOGS)/$(1).log; rm -f $@; exit 1; }
endef

# ============================================================================
# Clock insertion delay
# ============================================================================

# The parasitics come with the database from the same stage.
clock-report: $(REPORT_DIR)/clock_SS.txt $(REPORT_DIR)/clock_FF.txt

# The ECO release on the updated kit, with the parasitics of its views
.PHONY: clock-report-eco
clock-report-eco: $(BUILD)/views/levuka_tue_eco/work/extracted.spef
	$(MAKE) --no-print-directory clock-report REPORT_DIR=$(BUILD)/flow/reports/eco \
	    REPORT_DB=$(BUILD)/flow/7_final.odb REPORT_SPEF=$< \
	    REPORT_ENV="BUILD=$(BUILD) THREADS=$(THREADS) KIT=$(abspath $(BUILD))/kit"

$(REPORT_DIR)/clock_%.txt: $(REPORT_DB) flow/clock_report.tcl flow/settings.tcl flow/common.tcl \
                           $(FLOW_SDC) | $(REPORT_DIR) $(REPORT_LOGS)
	$(call report_run,clock_$*,flow/clock_report.tcl,REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) \
	    REPORT_CORNER=$* REPORT_FILE=$@)

# ============================================================================
# Timing exceptions
# ============================================================================

exception-report: $(REPORT_DIR)/exceptions_func.txt $(REPORT_DIR)/exceptions_shift.txt

$(REPORT_DIR)/exceptions_%.txt: $(REPORT_DB) flow/exceptions_report.tcl flow/settings.tcl flow/common.tcl \
                                $(FLOW_SDC) | $(REPORT_DIR) $(REPORT_LOGS)
	$(call report_run,exceptions_$*,flow/exceptions_report.tcl,REPORT_DB=$(REPORT_DB) REPORT_MODE=$* \
	    REPORT_FILE=$@)

# ============================================================================
# Cells by unit
# ============================================================================

unit-cells: $(REPORT_DIR)/unit_cells_place.txt $(REPORT_DIR)/unit_cells_eco.txt

$(REPORT_DIR)/unit_cells_place.txt: $(PLACED_DB) flow/unit_cells.tcl | $(REPORT_DIR) $(REPORT_LOGS)
	$(call report_run,unit_cells_place,flow/unit_cells.tcl,REPORT_DB=$(PLACED_DB) REPORT_FILE=$@)

$(REPORT_DIR)/unit_cells_eco.txt: $(REPORT_DB) flow/unit_cells.tcl | $(REPORT_DIR) $(REPORT_LOGS)
	$(call report_run,unit_cells_eco,flow/unit_cells.tcl,REPORT_DB=$(REPORT_DB) REPORT_FILE=$@)

# ============================================================================
# Pictures
# ============================================================================

$(REPORT_DIR)/picture.def: $(PICTURE_DB) | $(REPORT_DIR) $(REPORT_LOGS)
	echo "read_db $<; write_def $@" | openroad -no_init -exit > $(REPORT_LOGS)/picture_def.log 2>&1 \
	    || { tail -n 20 $(REPORT_LOGS)/picture_def.log; rm -f $@; exit 1; }

# Both write to doc/images, where they are committed.
picture-units: $(REPORT_DIR)/picture.def flow/picture_units.py
	PICTURE_DEF=$< PICTURE_UNITS=doc/images/placement_units.png klayout -zz -r flow/picture_units.py

picture-density: $(REPORT_DIR)/picture.def flow/picture_units.py
	PICTURE_DEF=$< PICTURE_DENSITY=doc/images/density.png klayout -zz -r flow/picture_units.py

# ============================================================================
# Worst paths of a sign-off run
# ============================================================================

.PHONY: worst-paths

# Generates runs/reports/<run>_worst_paths.txt, which is committed, from the
# timing reports of a whole sign-off run (WORST_OUT, its --out folder)
WORST_RUN ?= run
WORST_OUT ?= $(BUILD)/signoff/levuka_tue
worst-paths:
	python3 flow/worst_paths.py $(WORST_OUT) $(WORST_RUN) runs/reports/$(shell echo $(WORST_RUN) | tr A-Z a-z)_worst_paths.txt

# ============================================================================
# Figures of the three levels' sign-off runs
# ============================================================================

.PHONY: signoff-figures

# Generates runs/reports/<run>_signoff_figures.txt, which is committed: every
# figure of the last make signoff's three report.json files, and the items of
# the checks whose per-corner and per-rail figures the targets table reads
FIGURES_RUN    ?= run
FIGURES_ITEMS  := slack,clocks,electrical,ir,power,placement,drc,lvs,coverage,mutants
FIGURES_REPORT := runs/reports/$(shell echo $(FIGURES_RUN) | tr A-Z a-z)_signoff_figures.txt
signoff-figures:
	@{ echo "# Generated by make signoff-figures (flow/signoff_figures.py) from run $(FIGURES_RUN)'s sign-off reports"; \
	    python3 flow/signoff_figures.py --items $(FIGURES_ITEMS) \
	        $(foreach level,levuka_tue levuka_tue_eco levuka_tue_lp,$(SIGNOFF_OUT)/$(level)/report.json); } \
	    > $(FIGURES_REPORT).new && mv $(FIGURES_REPORT).new $(FIGURES_REPORT) \
	    || { rm -f $(FIGURES_REPORT).new; echo "signoff-figures: FAIL"; exit 1; }
	@echo "signoff-figures: $(FIGURES_REPORT)"

# ============================================================================
# Hold through the kit ECO's reroute
# ============================================================================

.PHONY: hold-trace

# The 50 worst hold endpoints at FF after the kit ECO's reroute, each timed
# again on the parasitics that its repair read, into
# runs/reports/<run>_hold_trace.txt, and the clock nets that the reroute
# redrew into <run>_clock_redraw.txt, both committed
TRACE_RUN   ?= run
# Clock-tree cells that the kit ECO resizes (make kit-clock-changes)
TRACE_RESIZED ?= clkload1004 clkload223 clkload237 clkload416 clkload454 clkload474 clkload497 clkload535
TRACE_DIR   := $(BUILD)/flow/reports/hold_trace
TRACE_ENV    = BUILD=$(BUILD) THREADS=$(THREADS) KIT=$(abspath $(BUILD)/kit) TRACE_DB=$(BUILD)/flow/7_eco.odb \
               TRACE_START_SPEF=$(BUILD)/flow/7_eco_start.spef TRACE_ROUTED_SPEF=$(BUILD)/flow/7_fix_start.spef
hold-trace:
	@mkdir -p $(TRACE_DIR)
	$(TRACE_ENV) TRACE_VIEW=routed TRACE_FILE=$(TRACE_DIR)/routed.tsv \
	    openroad -exit -no_init -threads $(THREADS) flow/hold_trace.tcl > $(TRACE_DIR)/routed.log 2>&1 \
	    || { tail -n 20 $(TRACE_DIR)/routed.log; exit 1; }
	$(TRACE_ENV) TRACE_VIEW=repair TRACE_FILE=$(TRACE_DIR)/repair.tsv TRACE_ENDPOINTS=$(TRACE_DIR)/routed.tsv \
	    openroad -exit -no_init -threads $(THREADS) flow/hold_trace.tcl > $(TRACE_DIR)/repair.log 2>&1 \
	    || { tail -n 20 $(TRACE_DIR)/repair.log; exit 1; }
	python3 flow/hold_trace.py --routed $(TRACE_DIR)/routed.tsv --repair $(TRACE_DIR)/repair.tsv \
	    --frozen-def $(BUILD)/flow/6_final.def \
	    --report runs/reports/$(shell echo $(TRACE_RUN) | tr A-Z a-z)_hold_trace.txt
	python3 flow/clock_redraw.py --start-spef $(BUILD)/flow/7_eco_start.spef --routed-spef $(BUILD)/flow/7_fix_start.spef \
	    --frozen-def $(BUILD)/flow/6_final.def --routed $(TRACE_DIR)/routed.tsv --repair $(TRACE_DIR)/repair.tsv \
	    --resized $(TRACE_RESIZED) \
	    --report runs/reports/$(shell echo $(TRACE_RUN) | tr A-Z a-z)_clock_redraw.txt
