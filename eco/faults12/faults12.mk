# Release 1.2: the stray-fill status's checks seen to fail
#
# Include after eco/release12.mk, which builds the 1.2 sources in build/r12/src.

FAULTS12_DIR := build/faults12
FAULTS12_PATCHES := $(wildcard eco/faults12/*.patch)
FAULTS12_RUNS := registers misses stray_fill stray_clear_edge stray_reset

.PHONY: faults12

# plant each fault patch in a copy of the 1.2 base sources, where some run must fail
faults12: r12-src
	@for patch in $(FAULTS12_PATCHES); do \
		name=$$(basename $$patch .patch); root=$(FAULTS12_DIR)/$$name; \
		rm -rf $$root; mkdir -p $$root; \
		cp -r $(R12_DIR)/src $$root/; \
		patch -p1 -d $$root/src --batch --forward -i $(abspath .)/$$patch > $$root/patch.log \
			|| { cat $$root/patch.log; echo "$$patch does not apply"; exit 1; }; \
		$(MAKE) --no-print-directory -C $$root/src -f $(abspath tools/sim.mk) bench \
			BENCH_RUNS="$(FAULTS12_RUNS)" BENCH_DIR=$(abspath .)/$$root/bench > $$root/bench.log 2>&1; status=$$?; \
		echo "$$name:"; grep "^FAIL" $$root/bench.log; \
		if [ $$status -eq 0 ] || ! grep -q "^FAIL .*BENCH FAIL" $$root/bench.log; then \
			echo "$$name: no run failed on a check"; exit 1; \
		fi; \
	done
	@echo "faults12: every fault made a run fail"
