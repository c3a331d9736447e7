# Release 1.2: the stray-fill status's checks seen to fail
#
# Include after eco/release12.mk, which builds the 1.2 sources in build/r12/src.

FAULTS12_DIR := build/faults12
FAULTS12_PATCHES := $(wildcard eco/faults12/*.patch)
FAULTS12_RUNS := registers misses stray_fill stray_clear_edge stray_reset
# core periods at which each fault must make a run fail, each in its own
# bench folder FAULT/pPERIOD on the fault's one build; faults built and run
# FAULTS12_JOBS at once (each build with SIM_THREADS threads)
FAULTS12_PERIODS ?= $(PERIOD_NS)
FAULTS12_JOBS ?= 1

.PHONY: faults12

# plant each fault patch in a copy of the 1.2 base sources, where some run must fail
faults12: r12-src
	@for patch in $(FAULTS12_PATCHES); do echo $$patch; done | \
	xargs -P $(FAULTS12_JOBS) -L 1 sh -c ' \
		patch=$$0; name=$$(basename $$patch .patch); root=$(FAULTS12_DIR)/$$name; \
		rm -rf $$root; mkdir -p $$root; \
		cp -r $(R12_DIR)/src $$root/; \
		patch -p1 -d $$root/src --batch --forward -i $(abspath .)/$$patch > $$root/patch.log \
			|| { cat $$root/patch.log; echo "$$patch does not apply" > $$root/result; exit 0; }; \
		$(MAKE) --no-print-directory -C $$root/src -f $(abspath tools/sim.mk) $(abspath .)/$$root/bench/Vicc_tb \
			BENCH_DIR=$(abspath .)/$$root/bench > $$root/build.log 2>&1 \
			|| { tail -n 20 $$root/build.log; echo "$$name: the build failed" > $$root/result; exit 0; }; \
		: > $$root/result; \
		for p in $(FAULTS12_PERIODS); do \
			dir=$(abspath .)/$$root/p$$p; mkdir -p $$dir; ln -sf ../bench/Vicc_tb $$dir/Vicc_tb; \
			$(MAKE) --no-print-directory -C $$root/src -f $(abspath tools/sim.mk) -o $$dir/Vicc_tb bench \
				BENCH_RUNS="$(FAULTS12_RUNS)" BENCH_DIR=$$dir PERIOD_NS=$$p > $$dir.log 2>&1; status=$$?; \
			if [ $$status -eq 0 ] || ! grep -q "^FAIL .*BENCH FAIL" $$dir.log; then \
				echo "$$name at $$p ns: no run failed on a check" >> $$root/result; \
			else \
				echo "$$name at $$p ns: $$(grep -c "^FAIL" $$dir.log) of $(words $(FAULTS12_RUNS)) runs failed" >> $$root/result; \
			fi; \
		done'
	@failed=""; \
	for patch in $(FAULTS12_PATCHES); do \
		name=$$(basename $$patch .patch); root=$(FAULTS12_DIR)/$$name; \
		echo "$$name:"; \
		for p in $(FAULTS12_PERIODS); do grep "^FAIL" $$root/p$$p.log 2>/dev/null | sed "s/^/  $$p ns: /"; done; \
		cat $$root/result; \
		if [ $$(grep -c " runs failed$$" $$root/result) -ne $(words $(FAULTS12_PERIODS)) ]; then failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "faults12: no run failed for:$$failed"; exit 1; fi; \
	echo "faults12: every fault made a run fail at $(FAULTS12_PERIODS) ns"
