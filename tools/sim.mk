# Simulation: testbench runs in Verilator, four-state reset check in Poppy

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON := $(firstword $(wildcard $(SIM_ROOT)/designs/icc_top.json $(SIM_ROOT)/design.json))

# RTL file list from the top's design file, else every source under rtl/
RTL_FILES ?= $(shell test -n "$(DESIGN_JSON)" && python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/common/*.sv) $(wildcard rtl/bank/*.sv) $(wildcard rtl/top/*.sv)
endif
SIM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x21.sv tb/models/ICGx1_ASAP7_75t_R.sv
TB_FILES := tb/icc_tb.sv
XRESET_FILES := tb/icc_xreset_tb.sv
CASE_FILES := $(wildcard tests/cases/*.hex)

PERIOD_NS ?= 1.25
SIM_THREADS ?= 4
# sign-off's twelve runs, then reset_reg, which reset_both contains
BENCH_RUNS ?= workload same_node misses overflow_leaf overflow_l1 overflow_root mac_error \
	backpressure registers reset_core reset_both outstanding reset_reg

# the core reset run also starts from random flop and memory contents
RANDOM_START := +verilator+rand+reset+2 +verilator+seed+5

BENCH_DIR := build/bench
XRESET_DIR := build/xreset

.PHONY: bench xreset cases

# regenerate the stimulus and expected responses
cases:
	python3 tests/gen_cases.py

$(BENCH_DIR)/Vicc_tb: $(TB_FILES) $(RTL_FILES) $(SIM_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(SIM_THREADS) --top-module icc_tb -Mdir $(BENCH_DIR) \
		$(TB_FILES) $(RTL_FILES) $(SIM_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# every run, from the project's root; a run passes on BENCH PASS as its last own line
bench: $(BENCH_DIR)/Vicc_tb $(CASE_FILES)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s.%N); \
		extra=""; \
		if [ $$run = reset_core ]; then extra="$(RANDOM_START)"; fi; \
		$(BENCH_DIR)/Vicc_tb +test=$$run $$extra +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1); \
		seconds=$$(echo "$$end - $$start" | bc); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			echo "PASS $$run ($$seconds s)"; \
		else \
			echo "FAIL $$run ($$seconds s): $$(grep -m1 'BENCH FAIL\|%Error' $$log)"; \
			failed="$$failed $$run"; \
		fi; \
		grep '^FIGURE' $$log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi

# four-state reset check
xreset: $(XRESET_FILES) $(RTL_FILES) $(SIM_MODELS)
	mkdir -p $(XRESET_DIR)
	printf '%s\n' --timescale 1ns/1ps $(XRESET_FILES) $(RTL_FILES) $(SIM_MODELS) > $(XRESET_DIR)/files.f
	poppy sim -f $(XRESET_DIR)/files.f --top icc_xreset_tb --build-threads $(SIM_THREADS) \
		--cache $(XRESET_DIR)/cache +period_ns=$(PERIOD_NS) > $(XRESET_DIR)/run.log 2>&1; status=$$?; \
		grep -v '^- ' $(XRESET_DIR)/run.log | tail -n 5; \
		test $$status -eq 0 && test "$$(grep -v '^$$' $(XRESET_DIR)/run.log | grep -v '^- ' | tail -n 1)" = "BENCH PASS"
