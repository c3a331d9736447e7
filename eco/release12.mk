# Release 1.2: the stray-fill status, made in the metal layers alone on the
# routed 1.1 tops
#
# Each 1.2 revision's sources are release 1.0's with the 1.1 patches and then
# the stray-fill patch applied, so that 1.0 and 1.1 stay buildable. Included
# after eco/release11.mk.

R12_DIR := build/r12
R12F_DIR := build/r12f
R12_PATCHES := $(R11_PATCHES) eco/stray_fill.patch
R12F_PATCHES := $(R11F_PATCHES) eco/stray_fill_final.patch
R12_TOP_RTL = $(addprefix $(R12_DIR)/src/,$(TOP_RTL))
R12F_TOP_RTL = $(addprefix $(R12F_DIR)/src/,$(TOP_RTL))

.PHONY: r12-src r12f-src r12-synth r12f-synth r12-bench r12f-bench

r12-src:
	$(call apply_patches,$(R12_DIR),$(R12_PATCHES))

r12f-src:
	$(call apply_patches,$(R12F_DIR),$(R12F_PATCHES))

# Synthesis of the 1.2 RTL, as the earlier tops were synthesized; the ECO
# stages compare with it, and so does sign-off's equivalence check
r12-synth: r12-src
	$(MAKE) --no-print-directory top-synth BUILD_DIR=$(R12_DIR) TOP_RTL="$(R12_TOP_RTL)"

r12f-synth: r12f-src
	$(MAKE) --no-print-directory top-synth BUILD_DIR=$(R12F_DIR) TOP_RTL="$(R12F_TOP_RTL)"

# Release 1.2 sign-off

R12_SIGNOFF_FLAGS ?= --record
SCAN_SYNCHRONIZERS := u_*reset.stage* u_reg_port.u_*_sync.stage*
# The spare flops that the change made into registers, from the ECO record
eco_flops = $$(awk '/^used .* as /{print $$2}' $(1)/icc_top/eco_spares.record)

.PHONY: signoff-top-12 signoff-top-final-12 r12-xreset r12f-xreset r12-scripts r12f-scripts \
  r12-compare-macros function-top-12 function-top-final-12 function-10-11 r11-stray faults12

signoff-top-12: r12-top
	signoff run signoff/icc_top_12.toml -j $(THREADS) $(R12_SIGNOFF_FLAGS)

signoff-top-final-12: r12f-top
	signoff run signoff/icc_top_final_12.toml -j $(THREADS) $(R12_SIGNOFF_FLAGS)

# Four-state reset check of each revision's RTL
r12-xreset: r12-src
	$(MAKE) --no-print-directory xreset RTL_FILES="$(call R11_RTL,icc_top_12)" \
	  XRESET_FILES=$(R12_DIR)/src/tb/icc_xreset_tb.sv XRESET_DIR=$(R12_DIR)/xreset

r12f-xreset: r12f-src
	$(MAKE) --no-print-directory xreset RTL_FILES="$(call R11_RTL,icc_top_final_12)" \
	  XRESET_FILES=$(R12F_DIR)/src/tb/icc_xreset_tb.sv XRESET_DIR=$(R12F_DIR)/xreset

# Own checks of each 1.2 revision, on its folder and its sign-off run
# The scan check names the clocked flops off the chains: the synchronizers
# and the two spare flops of the change (design review R5-2).
# $(call r12_checks,NAME,BUILD_DIR,TOP_SIGNOFF,CHECK_STEPS,MAKE_STEPS)
define r12_checks
@failed=""; \
for step in $(4); do \
  $(MAKE) --no-print-directory -f scripts/checks.mk BUILD_DIR=$(2) \
    BANK_SIGNOFF_DIR=$(SIGNOFF_OUT)/icc_bank_11 TOP_SIGNOFF_DIR=$(SIGNOFF_OUT)/$(3) \
    SCAN_OFF_CHAIN="$(SCAN_SYNCHRONIZERS) $(call eco_flops,$(2))" SCAN_RECORD=$(2)/icc_top/eco_spares.record $$step \
    || failed="$$failed $$step"; \
done; \
for step in $(5); do \
  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
done; \
if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
echo "$(1): pass"
endef

R12_CHECK_STEPS := scan-top scan-off-chain-fixture vt-share utilization utilization-fixture \
  flat-timing flat-clock xreset-netlist
R12F_CHECK_STEPS := scan-top vt-share utilization flat-timing flat-clock xreset-netlist

r12-scripts:
	$(call r12_checks,r12-scripts,$(R12_DIR),icc_top_12,$(R12_CHECK_STEPS),r12-xreset r12-top-clock-report r12-check-except check-except-fixture r12-eco-paths)

r12f-scripts:
	$(call r12_checks,r12f-scripts,$(R12F_DIR),icc_top_final_12,$(R12F_CHECK_STEPS),r12f-xreset r12f-top-clock-report r12f-check-except r12-compare-macros r11-compare-macros-fixture r12f-eco-paths)

# The final's bank instances and SRAMs against the base's, on the 1.2 databases
r12-compare-macros:
	$(MAKE) --no-print-directory compare-macros BASE_DIR=$(R12_DIR) FINAL_DIR=$(R12F_DIR)

# Testbench of each 1.2 revision: sign-off's twelve runs, and the other
# runs on their own (sign-off's runs carry the stop and stray-fill cases as
# phases)
R12_BENCH_RUNS := $(R11_BENCH_RUNS) stray_fill stray_clear_edge stray_reset

.PHONY: r12-bench r12f-bench
r12-bench: r12-src
	$(MAKE) --no-print-directory -C $(R12_DIR)/src -f $(abspath tools/sim.mk) bench \
	  BENCH_RUNS="$(R12_BENCH_RUNS)" BENCH_DIR=$(abspath $(R12_DIR))/bench

r12f-bench: r12f-src
	$(MAKE) --no-print-directory -C $(R12F_DIR)/src -f $(abspath tools/sim.mk) bench \
	  BENCH_RUNS="$(R12_BENCH_RUNS)" BENCH_DIR=$(abspath $(R12F_DIR))/bench

# The stray-fill run of the 1.2 testbench must fail on the 1.1 RTL, which
# has no STRAY_FILL
R11_STRAY_DIR := build/faults12/r11-stray
r11-stray: r12-src r11-src
	rm -rf $(R11_STRAY_DIR)
	mkdir -p $(R11_STRAY_DIR)
	$(MAKE) --no-print-directory -C $(R12_DIR)/src -f $(abspath tools/sim.mk) bench BENCH_RUNS=stray_fill \
	  RTL_FILES="$(addprefix $(abspath $(R11_DIR))/src/,$(TOP_RTL))" BENCH_DIR=$(abspath $(R11_STRAY_DIR)) \
	  > $(R11_STRAY_DIR).log 2>&1; status=$$?; \
	grep "^PASS\|^FAIL" $(R11_STRAY_DIR).log; \
	if [ $$status -ne 0 ] && grep -q "BENCH FAIL" $(R11_STRAY_DIR)/stray_fill.log; then \
	  grep -m1 "BENCH FAIL" $(R11_STRAY_DIR)/stray_fill.log; \
	  echo "r11-stray: release 1.1 fails the stray-fill run, as it must"; \
	else \
	  echo "r11-stray: the stray-fill run did not fail on release 1.1"; exit 1; \
	fi

# Whole sign-off of release 1.2 from an empty build folder (make signoff-12)
# It builds release 1.0's databases and the 1.1 bank and tops that the 1.2
# stages start from, and signs off the 1.1 bank and both 1.2 tops with their
# own scripts. The folder is emptied rather than removed, because build may
# be a link. Each step runs whatever the earlier ones gave, and the target
# fails at the end if any of them failed.
SIGNOFF_12_STEPS := release10-databases signoff-bank-11 signoff-top-12 r12-scripts \
  signoff-top-final-12 r12f-scripts
.PHONY: signoff-12 release-function
signoff-12:
	rm -rf build/*
	@failed=""; \
	for step in $(SIGNOFF_12_STEPS); do \
	  echo "signoff-12: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-12: failed:$$failed"; exit 1; fi; \
	echo "signoff-12: pass"

# Function checks that CI leaves out, which the release run makes in a
# checkout of its own beside make signoff: those of releases 1.0 and 1.1,
# coverage and mutants of release 1.2, the stray-fill run on the 1.1 RTL
# and the 1.2 fault patches
RELEASE_FUNCTION_STEPS := function-10-11 function-bank-11 function-top-12 function-top-final-12 \
  r11-stray faults12
release-function:
	@failed=""; \
	for step in $(RELEASE_FUNCTION_STEPS); do \
	  echo "release-function: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "release-function: failed:$$failed"; exit 1; fi; \
	echo "release-function: pass"
