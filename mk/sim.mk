# ----------------------------------------------------------------------------
# sim.mk: testbench build and runs on Verilator
# ----------------------------------------------------------------------------

SIM_DIR     := $(BUILD)/sim
SIM_RTL     := $(sort $(wildcard rtl/*.v))
SIM_MODELS  := sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_64x21.v sim/ICGx2_ASAP7_75t_L.v
SIM_BENCH   := tb/levuka_tue_tb.sv
SIM_BINARY  := $(SIM_DIR)/Vlevuka_tue_tb
SIM_PERIOD  ?= 1.1765
SIM_EXTRA   ?=

# One word per run, plusargs joined by commas
SIM_RUNS ?= test=workload \
            test=merge,seed=1 \
            test=batches,seed=1 \
            test=budget,seed=1 \
            test=registers,seed=1 \
            test=resets,seed=1 \
            test=resets,seed=2 \
            test=random,seed=1 \
            test=random,seed=2 \
            test=random,seed=3 \
            test=sweep,seed=1 \
            test=rates,seed=1

.PHONY: sim sim-long sim-build cases

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
	    --top-module levuka_tue_tb -Mdir $(SIM_DIR)/obj -o ../Vlevuka_tue_tb \
	    $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -n 40 $(SIM_DIR)/build.log; exit 1; }

# Each run must end on BENCH PASS, ahead of the simulator's own closing lines, and print no BENCH FAIL
sim: $(SIM_BINARY)
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	    arguments="+$$(echo $$run | sed 's/,/ +/g')"; \
	    log=$(SIM_DIR)/$$run.log; \
	    start=$$(date +%s.%N); \
	    timeout 300 $(SIM_BINARY) $$arguments $(SIM_EXTRA) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    printf "%-24s %s %6.2f s  %s\n" "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE drain\|^FIGURE groups' $$log | tr '\n' ' ')"; \
	    if [ $$verdict = FAIL ]; then grep -m 5 "BENCH FAIL" $$log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The batch count's saturation at 2^20 - 1 records: half a million cycles,
# on the RTL only
sim-long: $(SIM_BINARY)
	@$(MAKE) --no-print-directory sim SIM_RUNS="test=batches,seed=1,saturation"

# Directed cases and their expected results, from the reference model
cases:
	python3 model/levuka_tue_model.py --out tests/cases
