# 900 MHz grade (release 2.0): the sources of both revisions, their testbench and
# their faults
#
# Each revision's grade sources are its release 1.2 sources with the grade's
# own patches applied last, so that releases 1.0 to 1.2 still build from this
# tree. Included after eco/release12.mk.

GRADE900_DIR := build/grade900
GRADE900F_DIR := build/grade900f
GRADE900_PATCHES := $(R12_PATCHES) eco/grade900.patch eco/grade900_reg_port.patch eco/grade900_id.patch
GRADE900_OWN_PATCHES := eco/grade900.patch eco/grade900_reg_port.patch eco/grade900_id.patch
GRADE900F_OWN_PATCHES := eco/grade900_final.patch eco/grade900_reg_port_final.patch eco/grade900_id_final.patch
GRADE900F_PATCHES := $(R12F_PATCHES) eco/grade900_final.patch eco/grade900_reg_port_final.patch \
  eco/grade900_id_final.patch

.PHONY: grade900-src grade900f-src

# The grade's own testbench is the locked one with the grade's tests added
# and release 2.0's ID values expected, in tb/grade/icc_tb.sv of the patched
# tree, so that tb/icc_tb.sv stays the locked copy. Every run of the grade's
# sources below uses it.
GRADE900_TB := tb/grade/icc_tb.sv
# $(call grade900_testbench,DIR,PATCH)
define grade900_testbench
mkdir -p $(1)/src/tb/grade
cp $(1)/src/tb/icc_tb.sv $(1)/src/tb/grade/icc_tb.sv
patch -p1 -d $(1)/src --batch --forward -i $(abspath $(2)) > $(1)/bench_patch.log \
  || { cat $(1)/bench_patch.log; echo "$(2) does not apply"; exit 1; }
@echo "$(2) applied to $(1)/src/tb/grade/icc_tb.sv"
endef

grade900-src:
	$(call apply_patches,$(GRADE900_DIR),$(GRADE900_PATCHES))
	$(call grade900_testbench,$(GRADE900_DIR),eco/grade900_bench.patch)

grade900f-src:
	$(call apply_patches,$(GRADE900F_DIR),$(GRADE900F_PATCHES))
	$(call grade900_testbench,$(GRADE900F_DIR),eco/grade900_bench_final.patch)

# Testbench of each revision at the grade's period
#
# The patched tree's tb/icc_tb.sv and cases must equal the committed 1.2 copies
# (tb/r12, tests/cases/r12 and the final's r12f), and the grade's patches must
# leave tb/ and tests/ alone. The bench binary of a revision is kept while its
# testbench, models and RTL are unchanged (sources.sha256). The runs use the
# grade's testbench, GRADE900_TB.
GRADE900_PERIOD_NS := 1.111
GRADE900_SIM_THREADS ?= 3
GRADE900_LOCKED = python3 eco/grade900_locked.py $(1)/src tb/$(2)/icc_tb.sv tests/cases/$(2) \
  $(addprefix --patch ,$(wildcard $(3)))

# $(call grade900_binary,DIR): build or keep DIR/bench/Vicc_tb from DIR/src
define grade900_binary
@bin=$(abspath $(1))/bench; start=$$(date +%s); \
sum=$$(cd $(1)/src && find $(GRADE900_TB) tb/models rtl -type f | sort | xargs sha256sum | sha256sum); \
if [ -x $$bin/Vicc_tb ] && [ "$$sum" = "$$(cat $$bin/sources.sha256 2>/dev/null)" ]; then \
  touch $$bin/Vicc_tb; echo "$(1): bench binary kept, its sources unchanged"; \
else \
  rm -rf $$bin; \
  $(MAKE) --no-print-directory -C $(1)/src -f $(abspath tools/sim.mk) $$bin/Vicc_tb BENCH_DIR=$$bin \
    TB_FILES=$(GRADE900_TB) SIM_THREADS=$(GRADE900_SIM_THREADS) || exit 1; \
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
  TB_FILES=$(GRADE900_TB) 2>&1 | tee $(2)/bench.log; status=$$?; \
passed=$$(grep -c "^PASS" $(2)/bench.log); \
echo "$(1): $$passed of $(words $(R12_BENCH_RUNS)) runs passed at $(GRADE900_PERIOD_NS) ns"; \
if [ $$status -ne 0 ] || [ $$passed -ne $(words $(R12_BENCH_RUNS)) ]; then echo "$(1): fail"; exit 1; fi; \
echo "$(1): pass"
endef

.PHONY: grade900-locked grade900-locked-fixture grade900-bench grade900f-bench

grade900-locked: grade900-src grade900f-src
	$(call GRADE900_LOCKED,$(GRADE900_DIR),r12,$(GRADE900_OWN_PATCHES))
	$(call GRADE900_LOCKED,$(GRADE900F_DIR),r12f,$(GRADE900F_OWN_PATCHES))

grade900-bench: grade900-src
	$(call GRADE900_LOCKED,$(GRADE900_DIR),r12,$(GRADE900_OWN_PATCHES))
	$(call grade900_binary,$(GRADE900_DIR))
	$(call grade900_runs,grade900-bench,$(GRADE900_DIR))

grade900f-bench: grade900f-src
	$(call GRADE900_LOCKED,$(GRADE900F_DIR),r12f,$(GRADE900F_OWN_PATCHES))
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

# Faults of releases 1.1 and 1.2 and the grade's own, each planted in a copy
# of the grade's sources, where some run of the grade's testbench must fail on
# a check at the grade's period
#
# A patch in a final/ folder replaces the base's patch of the same name for
# the final revision, or is the final's alone.
GRADE900_FAULTS_DIR := build/grade900-faults
GRADE900_FAULT_FOLDERS := eco/faults11 eco/faults12 eco/faults900
GRADE900_FAULTS := $(wildcard $(addsuffix /*.patch,$(GRADE900_FAULT_FOLDERS)))
GRADE900_FINAL_ONLY := $(wildcard $(addsuffix /final/*.patch,$(GRADE900_FAULT_FOLDERS)))
grade900_final_fault = $(firstword $(wildcard $(dir $(1))final/$(notdir $(1))) $(1))
GRADE900F_FAULTS := $(foreach patch,$(GRADE900_FAULTS),$(call grade900_final_fault,$(patch))) \
  $(filter-out $(foreach patch,$(GRADE900_FAULTS),$(call grade900_final_fault,$(patch))),$(GRADE900_FINAL_ONLY))

# $(call grade900_fault,DIR,PATCH,ROOT): plant PATCH in a copy of DIR/src under
# ROOT and run the bench there; ROOT/result says whether a run failed on a check
define grade900_fault
rm -rf $(3); mkdir -p $(3); cp -r $(1)/src $(3)/; \
if ! patch -p1 -d $(3)/src --batch --forward -i $(abspath $(2)) > $(3)/patch.log; then \
  cat $(3)/patch.log; echo "$(2) does not apply" > $(3)/result; \
elif ! $(MAKE) --no-print-directory -C $(3)/src -f $(abspath tools/sim.mk) $(abspath $(3))/bench/Vicc_tb \
    BENCH_DIR=$(abspath $(3))/bench TB_FILES=$(GRADE900_TB) SIM_THREADS=$(GRADE900_SIM_THREADS) > $(3)/build.log 2>&1; then \
  tail -n 20 $(3)/build.log; echo "$(2): the build failed" > $(3)/result; \
else \
  $(MAKE) --no-print-directory -C $(3)/src -f $(abspath tools/sim.mk) -o $(abspath $(3))/bench/Vicc_tb bench \
    BENCH_RUNS="$(R12_BENCH_RUNS)" BENCH_DIR=$(abspath $(3))/bench PERIOD_NS=$(GRADE900_PERIOD_NS) \
    TB_FILES=$(GRADE900_TB) > $(3)/bench.log 2>&1; \
  status=$$?; \
  if [ $$status -ne 0 ] && grep -q "^FAIL .*BENCH FAIL" $(3)/bench.log; then \
    echo "$(2): $$(grep -c "^FAIL" $(3)/bench.log) of $(words $(R12_BENCH_RUNS)) runs failed" > $(3)/result; \
  else \
    echo "$(2): no run failed on a check" > $(3)/result; \
  fi; \
fi
endef

.PHONY: grade900-faults
grade900-faults: grade900-bench grade900f-bench
	rm -rf $(GRADE900_FAULTS_DIR)
	@for patch in $(GRADE900_FAULTS); do \
	  root=$(GRADE900_FAULTS_DIR)/base/$$(echo $${patch#eco/} | sed 's|/|-|g; s|\.patch$$||'); \
	  echo "grade900-faults: base, $$patch"; \
	  $(call grade900_fault,$(GRADE900_DIR),$$patch,$$root); \
	  cat $$root/result; grep "^FAIL" $$root/bench.log 2>/dev/null | sed 's/^/  /'; \
	done
	@for patch in $(GRADE900F_FAULTS); do \
	  root=$(GRADE900_FAULTS_DIR)/final/$$(echo $${patch#eco/} | sed 's|/|-|g; s|\.patch$$||'); \
	  echo "grade900-faults: final, $$patch"; \
	  $(call grade900_fault,$(GRADE900F_DIR),$$patch,$$root); \
	  cat $$root/result; grep "^FAIL" $$root/bench.log 2>/dev/null | sed 's/^/  /'; \
	done
	@failed=0; total=0; \
	for result in $$(find $(GRADE900_FAULTS_DIR) -name result | sort); do \
	  total=$$((total + 1)); \
	  grep -q " runs failed$$" $$result || { failed=$$((failed + 1)); echo "grade900-faults: missed: $$(cat $$result) ($$result)"; }; \
	done; \
	expected=$$(( $(words $(GRADE900_FAULTS)) + $(words $(GRADE900F_FAULTS)) )); \
	if [ $$total -ne $$expected ]; then echo "grade900-faults: $$total results for $$expected faults"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "grade900-faults: $$failed of $$total faults made no run fail"; exit 1; fi; \
	echo "grade900-faults: each of the $$total faults made a run fail"

# The fault check must report a miss for a patch that changes only a comment
GRADE900_FAULTS_FIXTURE := build/grade900-faults-fixture

.PHONY: grade900-faults-fixture
grade900-faults-fixture: grade900-bench
	rm -rf $(GRADE900_FAULTS_FIXTURE)
	mkdir -p $(GRADE900_FAULTS_FIXTURE)/a/rtl/top $(GRADE900_FAULTS_FIXTURE)/b/rtl/top
	cp $(GRADE900_DIR)/src/rtl/top/icc_reenc_queue.sv $(GRADE900_FAULTS_FIXTURE)/a/rtl/top/
	sed '1s/$$/ (fixture)/' $(GRADE900_FAULTS_FIXTURE)/a/rtl/top/icc_reenc_queue.sv > $(GRADE900_FAULTS_FIXTURE)/b/rtl/top/icc_reenc_queue.sv
	cd $(GRADE900_FAULTS_FIXTURE) && diff -u a/rtl/top/icc_reenc_queue.sv b/rtl/top/icc_reenc_queue.sv > comment.patch; test $$? -eq 1
	@$(call grade900_fault,$(GRADE900_DIR),$(GRADE900_FAULTS_FIXTURE)/comment.patch,$(GRADE900_FAULTS_FIXTURE)/comment); \
	cat $(GRADE900_FAULTS_FIXTURE)/comment/result; \
	if grep -q " runs failed$$" $(GRADE900_FAULTS_FIXTURE)/comment/result; then \
	  echo "grade900-faults-fixture: a comment made a run fail"; exit 1; \
	fi; \
	grep -q "no run failed on a check" $(GRADE900_FAULTS_FIXTURE)/comment/result || exit 1; \
	echo "grade900-faults-fixture: the check reports the comment as a miss, as it must"
