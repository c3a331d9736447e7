# 900 MHz grade: the sources of both revisions
#
# Each revision's grade sources are its release 1.2 sources with the grade's
# own patch applied last, so that releases 1.0 to 1.2 still build from this
# tree. Included after eco/release12.mk.

GRADE900_DIR := build/grade900
GRADE900F_DIR := build/grade900f
GRADE900_PATCHES := $(R12_PATCHES) $(wildcard eco/grade900.patch)
GRADE900F_PATCHES := $(R12F_PATCHES) $(wildcard eco/grade900_final.patch)

.PHONY: grade900-src grade900f-src

grade900-src:
	$(call apply_patches,$(GRADE900_DIR),$(GRADE900_PATCHES))

grade900f-src:
	$(call apply_patches,$(GRADE900F_DIR),$(GRADE900F_PATCHES))

# Locked testbench of each revision at the grade's period
#
# The patched tree's testbench and cases must equal the committed 1.2 copies
# (tb/r12, tests/cases/r12 and the final's r12f), and the grade's patches must
# leave tb/ and tests/ alone. The bench binary of a revision is kept while its
# testbench, models and RTL are unchanged (sources.sha256).
GRADE900_PERIOD_NS := 1.111
GRADE900_SIM_THREADS ?= 3
GRADE900_LOCKED = python3 eco/grade900_locked.py $(1)/src tb/$(2)/icc_tb.sv tests/cases/$(2) \
  $(addprefix --patch ,$(wildcard $(3)))

# $(call grade900_binary,DIR): build or keep DIR/bench/Vicc_tb from DIR/src
define grade900_binary
@bin=$(abspath $(1))/bench; start=$$(date +%s); \
sum=$$(cd $(1)/src && find tb/icc_tb.sv tb/models rtl -type f | sort | xargs sha256sum | sha256sum); \
if [ -x $$bin/Vicc_tb ] && [ "$$sum" = "$$(cat $$bin/sources.sha256 2>/dev/null)" ]; then \
  touch $$bin/Vicc_tb; echo "$(1): bench binary kept, its sources unchanged"; \
else \
  rm -rf $$bin; \
  $(MAKE) --no-print-directory -C $(1)/src -f $(abspath tools/sim.mk) $$bin/Vicc_tb BENCH_DIR=$$bin \
    SIM_THREADS=$(GRADE900_SIM_THREADS) || exit 1; \
  echo "$$sum" > $$bin/sources.sha256; \
  echo "$(1): bench binary built in $$(( $$(date +%s) - start )) s"; \
fi
endef

# $(call grade900_runs,NAME,DIR): the 19 runs at the grade's period, failing
# unless every one of them passed
define grade900_runs
@set -o pipefail; \
$(MAKE) --no-print-directory -C $(2)/src -f $(abspath tools/sim.mk) -o $(abspath $(2))/bench/Vicc_tb bench \
  BENCH_RUNS="$(R12_BENCH_RUNS)" BENCH_DIR=$(abspath $(2))/bench PERIOD_NS=$(GRADE900_PERIOD_NS) \
  2>&1 | tee $(2)/bench.log; status=$$?; \
passed=$$(grep -c "^PASS" $(2)/bench.log); \
echo "$(1): $$passed of $(words $(R12_BENCH_RUNS)) runs passed at $(GRADE900_PERIOD_NS) ns"; \
if [ $$status -ne 0 ] || [ $$passed -ne $(words $(R12_BENCH_RUNS)) ]; then echo "$(1): fail"; exit 1; fi; \
echo "$(1): pass"
endef

.PHONY: grade900-locked grade900-locked-fixture grade900-bench grade900f-bench

grade900-locked: grade900-src grade900f-src
	$(call GRADE900_LOCKED,$(GRADE900_DIR),r12,eco/grade900.patch)
	$(call GRADE900_LOCKED,$(GRADE900F_DIR),r12f,eco/grade900_final.patch)

grade900-bench: grade900-src
	$(call GRADE900_LOCKED,$(GRADE900_DIR),r12,eco/grade900.patch)
	$(call grade900_binary,$(GRADE900_DIR))
	$(call grade900_runs,grade900-bench,$(GRADE900_DIR))

grade900f-bench: grade900f-src
	$(call GRADE900_LOCKED,$(GRADE900F_DIR),r12f,eco/grade900_final.patch)
	$(call grade900_binary,$(GRADE900F_DIR))
	$(call grade900_runs,grade900f-bench,$(GRADE900F_DIR))

# The lock check must pass on an unchanged copy of the base's patched tree and
# fail on a testbench with one byte changed, on an extra case file, on a
# missing one and on a patch that touches tb/, each in a scratch copy
GRADE900_LOCKED_FIXTURE := build/grade900-locked-fixture

grade900-locked-fixture: grade900-src
	@failed=""; \
	for fault in none byte extra missing patch; do \
	  root=$(GRADE900_LOCKED_FIXTURE)/$$fault; rm -rf $$root; mkdir -p $$root/tb $$root/tests; \
	  cp $(GRADE900_DIR)/src/tb/icc_tb.sv $$root/tb/; cp -r $(GRADE900_DIR)/src/tests/cases $$root/tests/; \
	  printf '%s\n' 'diff --git a/rtl/top/icc_top.sv b/rtl/top/icc_top.sv' '--- a/rtl/top/icc_top.sv' '+++ b/rtl/top/icc_top.sv' > $$root/grade.patch; \
	  case $$fault in \
	    byte) python3 -c 'import sys; p=sys.argv[1]; b=bytearray(open(p,"rb").read()); i=len(b)//2; b[i]^=0x01; open(p,"wb").write(b)' $$root/tb/icc_tb.sv ;; \
	    extra) cp $$root/tests/cases/misses.hex $$root/tests/cases/misses_old.hex ;; \
	    missing) rm $$root/tests/cases/stray_reset.hex ;; \
	    patch) printf '%s\n' 'diff --git a/tb/icc_tb.sv b/tb/icc_tb.sv' '--- a/tb/icc_tb.sv' '+++ b/tb/icc_tb.sv' >> $$root/grade.patch ;; \
	  esac; \
	  python3 eco/grade900_locked.py $$root tb/r12/icc_tb.sv tests/cases/r12 --patch $$root/grade.patch > $$root.log 2>&1; status=$$?; \
	  if [ $$fault = none ]; then \
	    if [ $$status -ne 0 ]; then echo "grade900-locked-fixture: none: the check failed on the unchanged copy"; failed="$$failed none"; \
	    else echo "grade900-locked-fixture: none: $$(head -n 1 $$root.log)"; fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "grade900-locked-fixture: $$fault: the check passed"; failed="$$failed $$fault"; \
	  else \
	    echo "grade900-locked-fixture: $$fault: $$(head -n 1 $$root.log)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "grade900-locked-fixture: wrong verdict for:$$failed"; exit 1; fi; \
	echo "grade900-locked-fixture: the check passed the unchanged copy and failed on each changed one, as it must"
