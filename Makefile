# Taurage-ICC build

SHELL := /bin/bash
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --record

include flow/flow.mk
include flow/handoff.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk
include eco/eco.mk
include eco/release11.mk
include eco/release12.mk
include eco/spares.mk
include eco/top_eco.mk
include eco/metal_eco.mk
include eco/handoff11.mk
include eco/handoff12.mk
include eco/faults11/faults11.mk
include eco/faults12/faults12.mk
include eco/bench12.mk
include eco/grade900.mk
include scripts/grade900_checks.mk
include flow/grade900/bank.mk
include flow/study900/routed.mk
include flow/study900/trial.mk
include flow/grade900/top.mk
include eco/grade900_release.mk
include eco/handoff900.mk

.PHONY: ci function-ci function-bank function-top function-top-final signoff-bank signoff-top \
  function-bank-11 function-top-11 function-top-final-11 function-top-12 function-top-final-12 function-10-11

# Continuous integration: the function checks of the 900 MHz grade, the bank
# through the base top and both tops, with the tops' fault patches, at
# 1.111 ns; those of release 1.2; then the grade's flow: the bank to its
# views and both tops through placement, with their checks and early
# sign-off. grade900-bench and grade900f-bench run all 19 runs of each
# revision's release 2.0 testbench (the locked one with the grade's patch) on
# the grade's sources, and grade900-locked compares the locked testbenches in
# the patched trees with the committed copies.
# bench12-ci runs the 19 runs of both 1.2 revisions on release 1.2's own
# sources at 1.111 ns, and bench-top-12 and bench-top-final-12 sign-off's
# bench group of each 1.2 top. bench12-copies-check compares the committed
# 1.2 testbenches with fresh copies (eco/bench12.mk). Coverage and mutants
# of releases 1.0 to 1.2 run in make release-function.
ci: function-ci release12-ci grade900-ci-flow

function-ci: function-bank-900 function-top-900 function-top-final-900 grade900-bench grade900f-bench \
  grade900-locked grade900-locked-fixture bench12-copies-check bench12-copies-check-fixture

.PHONY: release12-ci bench-top-12 bench-top-final-12
release12-ci: bench12-ci bench-top-12 bench-top-final-12

bench-top-12: r12-src
	signoff run signoff/icc_top_12.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_bench_icc_top_12 -j $(SIGNOFF_CORES)

bench-top-final-12: r12f-src
	signoff run signoff/icc_top_final_12.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_bench_icc_top_final_12 -j $(SIGNOFF_CORES)

function-10-11: function-bank function-top function-top-final function-top-11 function-top-final-11

function-bank:
	signoff run signoff/icc_bank.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_bank -j $(SIGNOFF_CORES)

function-top:
	signoff run signoff/icc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_top -j $(SIGNOFF_CORES)

function-top-final: final-src
	signoff run signoff/icc_top_final.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_top_final -j $(SIGNOFF_CORES)

# Release 1.1: the bank with spares keeps the bank's RTL, and each top
# runs on its own patched copy of the sources
function-bank-11:
	signoff run signoff/icc_bank_11.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_bank_11 -j $(SIGNOFF_CORES)

function-top-11: r11-src
	signoff run signoff/icc_top_11.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_top_11 -j $(SIGNOFF_CORES)

function-top-final-11: r11f-src
	signoff run signoff/icc_top_final_11.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_top_final_11 -j $(SIGNOFF_CORES)

# Release 1.2: both tops on their own patched copies of the sources
function-top-12: r12-src
	signoff run signoff/icc_top_12.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_top_12 -j $(SIGNOFF_CORES)

function-top-final-12: r12f-src
	signoff run signoff/icc_top_final_12.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_top_final_12 -j $(SIGNOFF_CORES)

# The 900 MHz grade: the bank through the base top, and both tops with their
# fault patches, each on its revision's grade sources
.PHONY: function-bank-900 function-top-900 function-top-final-900
function-bank-900: grade900-src
	signoff run signoff/icc_bank_900.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_bank_900 -j $(SIGNOFF_CORES)

function-top-900: grade900-src
	signoff run signoff/icc_top_900.toml --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/ci_icc_top_900 -j $(SIGNOFF_CORES)

function-top-final-900: grade900f-src
	signoff run signoff/icc_top_final_900.toml --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_OUT)/ci_icc_top_final_900 -j $(SIGNOFF_CORES)

# Own checks of the final revision, on its folder and its sign-off run, and
# the comparison of its macros with the base
FINAL_CHECK_STEPS := scan-top xreset-netlist vt-share utilization flat-timing flat-clock
.PHONY: final-scripts
final-scripts:
	@failed=""; \
	for step in $(FINAL_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory -f scripts/checks.mk BUILD_DIR=$(FINAL_DIR) \
	    BANK_SIGNOFF_DIR=$(SIGNOFF_OUT)/icc_bank TOP_SIGNOFF_DIR=$(SIGNOFF_OUT)/icc_top_final $$step \
	    || failed="$$failed $$step"; \
	done; \
	for step in compare-macros compare-macros-fixture; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "final-scripts: failed:$$failed"; exit 1; fi; \
	echo "final-scripts: pass"

# Whole sign-off of release 1.0, both revisions, from an empty build folder
# The folder is emptied rather than removed, because build may be a link.
# Each step runs whatever the earlier ones gave, and the target fails at the
# end if any of them failed. The base's runs go first, because the final's
# top reads the base bank's run and freezes against the base top.
SIGNOFF_10_STEPS := signoff-bank signoff-top top-views top-clock-report signoff-scripts flat-clock \
  xreset xreset-netlist signoff-top-final final-scripts
signoff-10:
	rm -rf build/*
	@failed=""; \
	for step in $(SIGNOFF_10_STEPS); do \
	  echo "signoff-10: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-10: failed:$$failed"; exit 1; fi; \
	echo "signoff-10: pass"
