# Release 1.2: the testbench at other core periods, and the committed copies
# of both revisions' testbenches (design review R6-2)
#
# Include after eco/faults12/faults12.mk. The clear-edge trials of the 1.2
# testbench (run stray_clear_edge, and the last phases of misses) set the
# phase of reg_clk against clk for each trial, so that the check holds at any
# ratio of the periods; these targets run the whole bench at periods whose
# ratio to reg_clk's 10 ns is whole and not.

BENCH12_DIR := build/bench12
BENCH12_PERIODS := 1.0 1.111 1.25 1.3 1.4285714
BENCH12_CI_PERIODS := 1.111
# simulations at once; revisions built at once, and the threads of each
# Verilator build
BENCH12_JOBS ?= 3
BENCH12_BUILD_JOBS ?= 2
BENCH12_BUILD_THREADS ?= 3

.PHONY: bench12-bins bench12-periods bench12-ci faults12-periods \
  bench12-copies bench12-copies-check bench12-copies-check-fixture

# One testbench binary per revision, in $(BENCH12_DIR)/REV/bin, on freshly
# patched sources. A binary whose testbench, RTL and models are unchanged
# since its build (sources.sha256) is kept.
bench12-bins: r12-src r12f-src
	@for rev in r12 r12f; do echo $$rev; done | xargs -P $(BENCH12_BUILD_JOBS) -L 1 sh -c ' \
	  rev=$$0; src=$$(test $$rev = r12f && echo $(R12F_DIR) || echo $(R12_DIR)); \
	  bin=$(abspath $(BENCH12_DIR))/$$rev/bin; start=$$(date +%s); \
	  sum=$$(cd $$src/src && find tb/icc_tb.sv tb/models rtl -type f | sort | xargs sha256sum | sha256sum); \
	  if [ -x $$bin/Vicc_tb ] && [ "$$sum" = "$$(cat $$bin/sources.sha256 2>/dev/null)" ]; then \
	    touch $$bin/Vicc_tb; echo "bench12-bins: $$rev kept, its sources unchanged"; exit 0; \
	  fi; \
	  rm -rf $$bin; \
	  $(MAKE) --no-print-directory -C $$src/src -f $(abspath tools/sim.mk) $$bin/Vicc_tb BENCH_DIR=$$bin \
	    SIM_THREADS=$(BENCH12_BUILD_THREADS) || exit 255; \
	  echo "$$sum" > $$bin/sources.sha256; \
	  echo "bench12-bins: $$rev built in $$(( $$(date +%s) - start )) s"'

# $(call bench12_matrix,NAME,PERIODS): the 19 runs of both revisions at each
# period, each revision and period in its own bench folder
# $(BENCH12_DIR)/REV/pPERIOD with the revision's binary, BENCH12_JOBS at
# once; a table of runs passed, and failure if any run failed
define bench12_matrix
@rm -rf $(foreach rev,r12 r12f,$(foreach p,$(2),$(BENCH12_DIR)/$(rev)/p$(p) $(BENCH12_DIR)/$(rev)/p$(p).log))
@for rev in r12 r12f; do for p in $(2); do echo "$$rev $$p"; done; done | \
  xargs -P $(BENCH12_JOBS) -L 1 sh -c ' \
    rev=$$0; p=$$1; dir=$(abspath $(BENCH12_DIR))/$$rev/p$$p; \
    src=$$(test $$rev = r12f && echo $(R12F_DIR) || echo $(R12_DIR)); \
    mkdir -p $$dir && ln -sf ../bin/Vicc_tb $$dir/Vicc_tb; \
    $(MAKE) --no-print-directory -C $$src/src -f $(abspath tools/sim.mk) -o $$dir/Vicc_tb bench \
      BENCH_RUNS="$(R12_BENCH_RUNS)" BENCH_DIR=$$dir PERIOD_NS=$$p > $$dir.log 2>&1; \
    echo "$(1): $$rev at $$p ns: $$(grep -c "^PASS" $$dir.log) passed, $$(grep -c "^FAIL" $$dir.log) failed"'
@echo "$(1): runs passed of $(words $(R12_BENCH_RUNS)) (revision x core period in ns)"
@printf '%-6s' rev; for p in $(2); do printf ' %10s' $$p; done; echo
@status=0; for rev in r12 r12f; do \
  printf '%-6s' $$rev; \
  for p in $(2); do \
    log=$(BENCH12_DIR)/$$rev/p$$p.log; pass=$$(grep -c "^PASS" $$log); \
    if [ $$pass -ne $(words $(R12_BENCH_RUNS)) ] || grep -q "^FAIL\|failed runs" $$log; then status=1; fi; \
    printf ' %10s' "$$pass/$(words $(R12_BENCH_RUNS))"; \
  done; echo; \
done; \
for rev in r12 r12f; do for p in $(2); do \
  grep -H "^FAIL" $(BENCH12_DIR)/$$rev/p$$p.log || true; \
done; done; \
if [ $$status -ne 0 ]; then echo "$(1): some runs failed"; exit 1; fi; \
echo "$(1): pass"
endef

bench12-periods: bench12-bins
	$(call bench12_matrix,bench12-periods,$(BENCH12_PERIODS))

# CI: both revisions at a core period that is no whole fraction of reg_clk's
bench12-ci: bench12-bins
	$(call bench12_matrix,bench12-ci,$(BENCH12_CI_PERIODS))

# The four faults of eco/faults12 at a period with a whole ratio and at one
# without; faults12 builds each fault once and runs it at both
faults12-periods:
	$(MAKE) --no-print-directory faults12 FAULTS12_PERIODS="1.111 1.25"

# Release 1.2's testbenches as committed files, read by designs/icc_top_12.json
# and designs/icc_top_final_12.json and by later products: tb/r12/icc_tb.sv,
# tests/cases/r12/*.hex, tb/r12f/icc_tb.sv and tests/cases/r12f/*.hex, each
# folder with a README that says it is generated
BENCH12_COPIES_FRESH := $(BENCH12_DIR)/copies/fresh
BENCH12_COPIES_FIXTURE := $(BENCH12_DIR)/copies/fixture

bench12-copies: r12-src r12f-src
	python3 eco/bench12_copies.py write .

# the committed copies against fresh ones: any difference, missing or extra
# file fails
bench12-copies-check: r12-src r12f-src
	rm -rf $(BENCH12_COPIES_FRESH)
	python3 eco/bench12_copies.py write $(BENCH12_COPIES_FRESH) > /dev/null
	python3 eco/bench12_copies.py compare . $(BENCH12_COPIES_FRESH)

# The check must fail on a copy with one byte changed, on an extra file and
# on a missing one, each in a scratch copy of the committed folders
bench12-copies-check-fixture: bench12-copies-check
	@failed=""; \
	for fault in byte extra missing; do \
	  root=$(BENCH12_COPIES_FIXTURE)/$$fault; rm -rf $$root; mkdir -p $$root/tb $$root/tests/cases; \
	  cp -r tb/r12 tb/r12f $$root/tb/; cp -r tests/cases/r12 tests/cases/r12f $$root/tests/cases/; \
	  case $$fault in \
	    byte) python3 -c 'import sys; p=sys.argv[1]; b=bytearray(open(p,"rb").read()); i=len(b)//2; b[i]^=0x01; open(p,"wb").write(b)' $$root/tb/r12/icc_tb.sv ;; \
	    extra) cp $$root/tests/cases/r12f/misses.hex $$root/tests/cases/r12f/misses_old.hex ;; \
	    missing) rm $$root/tests/cases/r12/stray_clear_edge.hex ;; \
	  esac; \
	  if python3 eco/bench12_copies.py compare $$root $(BENCH12_COPIES_FRESH) > $$root.log 2>&1; then \
	    echo "bench12-copies-check-fixture: $$fault: the check passed"; failed="$$failed $$fault"; \
	  else \
	    echo "bench12-copies-check-fixture: $$fault: $$(grep -m1 'differs\|missing\|extra' $$root.log)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench12-copies-check-fixture: the check missed:$$failed"; exit 1; fi; \
	echo "bench12-copies-check-fixture: the check failed on each changed copy, as it must"
