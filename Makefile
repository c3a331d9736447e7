# Taurage-ICC build

SHELL := /bin/bash
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/handoff.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: ci function-ci function-bank function-top signoff-bank signoff-top

# Continuous integration: the function checks at both levels, then the
# bank's flow through global placement with its checks
ci: function-ci ci-flow

function-ci: function-bank function-top

function-bank:
	signoff run signoff/icc_bank.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_bank -j $(SIGNOFF_CORES)

function-top:
	signoff run signoff/icc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_icc_top -j $(SIGNOFF_CORES)

# Whole sign-off from an empty build folder
# The folder is emptied rather than removed, because build may be a link.
# Each step runs whatever the earlier ones gave, and the target fails at the
# end if any of them failed.
SIGNOFF_STEPS := signoff-bank signoff-top top-views signoff-scripts flat-clock
.PHONY: signoff
signoff:
	rm -rf build/*
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: pass"
