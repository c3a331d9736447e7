# Release 1.1: the integrity stop's checks seen to fail
#
# Include after eco/release11.mk, which builds the 1.1 sources in build/r11/src.

FAULTS11_DIR := build/faults11
FAULTS11_PATCHES := $(wildcard eco/faults11/*.patch)
FAULTS11_RUNS := workload same_node misses overflow_leaf overflow_l1 overflow_root mac_error \
	backpressure registers reset_core reset_both outstanding cm3 stop_in_flight stop_reset
R10_TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/icc_top.json"))["files"]))')

.PHONY: r10-cm3 faults11

# run the 1.1 testbench on the 1.0 RTL, where cm3 must fail on a counter handed out twice
r10-cm3: r11-src
	rm -rf $(FAULTS11_DIR)/r10-cm3
	mkdir -p $(FAULTS11_DIR)/r10-cm3
	$(MAKE) --no-print-directory -C $(R11_DIR)/src -f $(abspath tools/sim.mk) bench BENCH_RUNS=cm3 \
		RTL_FILES="$(addprefix $(abspath .)/,$(R10_TOP_RTL))" BENCH_DIR=$(abspath $(FAULTS11_DIR))/r10-cm3 \
		> $(FAULTS11_DIR)/r10-cm3.log 2>&1; status=$$?; \
	grep "^PASS\|^FAIL" $(FAULTS11_DIR)/r10-cm3.log; \
	grep "repeated counter" $(FAULTS11_DIR)/r10-cm3/cm3.log; \
	if [ $$status -ne 0 ] && grep -q "BENCH FAIL.*repeated counter" $(FAULTS11_DIR)/r10-cm3/cm3.log; then \
		echo "r10-cm3: release 1.0 hands out a counter twice, as expected"; \
	else \
		echo "r10-cm3: cm3 did not fail on the repeated-counter check"; exit 1; \
	fi

# plant each fault patch in a copy of the 1.1 base sources, where some run must fail
faults11: r11-src
	@for patch in $(FAULTS11_PATCHES); do \
		name=$$(basename $$patch .patch); root=$(FAULTS11_DIR)/$$name; \
		rm -rf $$root; mkdir -p $$root; \
		cp -r $(R11_DIR)/src $$root/; \
		patch -p1 -d $$root/src --batch --forward -i $(abspath .)/$$patch > $$root/patch.log \
			|| { cat $$root/patch.log; echo "$$patch does not apply"; exit 1; }; \
		$(MAKE) --no-print-directory -C $$root/src -f $(abspath tools/sim.mk) bench \
			BENCH_RUNS="$(FAULTS11_RUNS)" BENCH_DIR=$(abspath .)/$$root/bench > $$root/bench.log 2>&1; status=$$?; \
		echo "$$name:"; grep "^FAIL" $$root/bench.log; \
		if [ $$status -eq 0 ] || ! grep -q "^FAIL .*BENCH FAIL" $$root/bench.log; then \
			echo "$$name: no run failed on a check"; exit 1; \
		fi; \
	done
	@echo "faults11: every fault made a run fail"
