# Project checks
#
# Run from the repository root: make -f scripts/checks.mk ci-flow

ifndef BANK_DIR
include flow/flow.mk
endif
include tools/checks.mk
include tools/equiv.mk

CHECK_DIR := $(BUILD_DIR)/checks
KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x21.sv

# Latest database of each level: routed once it exists, placed until then
last_stage = $(firstword $(wildcard $(1)/final.$(2)) $(1)/place.$(2))
BANK_LAST_DB = $(call last_stage,$(BANK_DIR),odb)
BANK_LAST_DEF = $(call last_stage,$(BANK_DIR),def)
TOP_LAST_DB = $(call last_stage,$(TOP_DIR),odb)
TOP_LAST_DEF = $(call last_stage,$(TOP_DIR),def)

.PHONY: ci-flow check-faults early-bank early-top \
  scan-bank scan-top scan-fixture scan-off-chain-fixture xreset-netlist vt-share utilization utilization-fixture flat-timing signoff-scripts

# CI flow
# Placement stops on its own checks. The checks after it all run, and the
# target fails at the end if any failed.
CI_STEPS := check-floorplan check-floorplan-fixture utilization-fixture check-faults equiv-bank early-bank early-top
ci-flow:
	@start=$$(date +%s); failed=""; \
	for step in bank-place top-place; do \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory -f scripts/checks.mk BUILD_DIR=$(BUILD_DIR) $$step \
	    || { echo "ci-flow: $$step FAILED"; exit 1; }; \
	  echo "ci-flow: $$step took $$(( $$(date +%s) - begin )) s"; \
	done; \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f scripts/checks.mk BUILD_DIR=$(BUILD_DIR) $$step; then \
	    echo "ci-flow: $$step passed in $$(( $$(date +%s) - begin )) s"; \
	  else \
	    echo "ci-flow: $$step FAILED after $$(( $$(date +%s) - begin )) s"; failed="$$failed $$step"; \
	  fi; \
	done; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s in all"; \
	if [ -n "$$failed" ]; then echo "ci-flow: failed:$$failed"; exit 1; fi; \
	echo "ci-flow: pass"

# Placement checks on broken copies of the placed bank
FAULT_CASES := unmatched_constraint illegal_macro unconnected_supply
check-faults: $(BANK_DIR)/place.stamp
	@mkdir -p $(CHECK_DIR)/faults; failed=""; \
	for case in $(FAULT_CASES); do \
	  log=$(CHECK_DIR)/faults/$$case.log; \
	  if $(call fault_case,$(BANK_DIR),tests/faults/$$case.tcl,$(CHECK_DIR)/faults,$$log); then \
	    grep '^fault:' $$log; \
	  else \
	    grep '^fault:' $$log || tail -5 $$log; echo "check-faults: $$case FAILED"; failed="$$failed $$case"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi; \
	echo "check-faults: every fault was caught"

# Early sign-off of each level
# The top is judged on its placement where the flow placed it, else on its
# synthesized netlist.
SIGNOFF_CORES ?= 4
early-bank: $(BANK_DIR)/place.stamp
	signoff run signoff/icc_bank.toml -j $(SIGNOFF_CORES) --early $(BANK_DIR)/place.def \
	  --out $(BUILD_DIR)/signoff/icc_bank.early

early-top: $(TOP_DIR)/synth.stamp
	signoff run signoff/icc_top.toml -j $(SIGNOFF_CORES) \
	  --early $(if $(wildcard $(TOP_DIR)/place.def),$(TOP_DIR)/place.def,$(TOP_DIR)/icc_top.v) \
	  --out $(BUILD_DIR)/signoff/icc_top.early

# Scan shift simulation
# Every chain shifts with scan_en and test_mode high, the bank's own netlist
# standing in for each bank at the top.
SCAN_BANK_DIR := $(CHECK_DIR)/scan/icc_bank
SCAN_TOP_DIR := $(CHECK_DIR)/scan/icc_top
SCAN_BROKEN_DIR := $(CHECK_DIR)/scan/broken
SCAN_MODELS := $(addprefix --model ,$(KIT_MODELS)) $(addprefix --extra ,$(SRAM_MODELS))

scan-bank:
	rm -rf $(SCAN_BANK_DIR)
	mkdir -p $(SCAN_BANK_DIR)
	$(call write_netlist,$(BANK_LAST_DB),$(SCAN_BANK_DIR)/icc_bank.v,$(SCAN_BANK_DIR)/netlist.log)
	python3 scripts/scan_shift.py prepare --top icc_bank --chains 2 \
	  --netlist $(SCAN_BANK_DIR)/icc_bank.v $(SCAN_MODELS) --out $(SCAN_BANK_DIR)
	$(call shift_simulate,$(SCAN_BANK_DIR),simulation.log) || { tail -20 $(SCAN_BANK_DIR)/simulation.log; exit 1; }
	python3 scripts/scan_shift.py judge --out $(SCAN_BANK_DIR)

scan-top:
	rm -rf $(SCAN_TOP_DIR)
	mkdir -p $(SCAN_TOP_DIR)
	$(call write_netlist,$(TOP_LAST_DB),$(SCAN_TOP_DIR)/icc_top.v,$(SCAN_TOP_DIR)/netlist.log)
	$(call write_netlist,$(BANK_LAST_DB),$(SCAN_TOP_DIR)/icc_bank.v,$(SCAN_TOP_DIR)/bank_netlist.log)
	python3 scripts/scan_shift.py prepare --top icc_top --chains 17 \
	  --netlist $(SCAN_TOP_DIR)/icc_top.v --netlist $(SCAN_TOP_DIR)/icc_bank.v $(SCAN_MODELS) \
	  $(addprefix --off-chain ,$(SCAN_OFF_CHAIN)) $(addprefix --record ,$(SCAN_RECORD)) --out $(SCAN_TOP_DIR)
	$(call shift_simulate,$(SCAN_TOP_DIR),simulation.log) || { tail -20 $(SCAN_TOP_DIR)/simulation.log; exit 1; }
	python3 scripts/scan_shift.py judge --out $(SCAN_TOP_DIR)

# The list of clocked flops off the top's chains must be rejected when it
# misses one of them
SCAN_OFF_FIXTURE_DIR := $(CHECK_DIR)/scan_off_fixture
scan-off-chain-fixture:
	rm -rf $(SCAN_OFF_FIXTURE_DIR)
	mkdir -p $(SCAN_OFF_FIXTURE_DIR)
	$(call write_netlist,$(TOP_LAST_DB),$(SCAN_OFF_FIXTURE_DIR)/icc_top.v,$(SCAN_OFF_FIXTURE_DIR)/netlist.log)
	@if python3 scripts/scan_shift.py prepare --top icc_top --chains 17 --netlist $(SCAN_OFF_FIXTURE_DIR)/icc_top.v \
	  $(SCAN_MODELS) $(addprefix --off-chain ,$(filter-out $(lastword $(SCAN_OFF_CHAIN)),$(SCAN_OFF_CHAIN))) \
	  --out $(SCAN_OFF_FIXTURE_DIR) > $(SCAN_OFF_FIXTURE_DIR)/prepare.log 2>&1; then \
	  cat $(SCAN_OFF_FIXTURE_DIR)/prepare.log; echo "scan-off-chain-fixture: a list without $(lastword $(SCAN_OFF_CHAIN)) was accepted"; exit 1; \
	else \
	  grep '^scan_shift: ' $(SCAN_OFF_FIXTURE_DIR)/prepare.log | tail -2; \
	  echo "scan-off-chain-fixture: the list without $(lastword $(SCAN_OFF_CHAIN)) was rejected, as it must be"; \
	fi

# The simulation must finish and the comparison must reject a bank whose
# chain is cut at one flop.
scan-fixture:
	rm -rf $(SCAN_BROKEN_DIR)
	mkdir -p $(SCAN_BROKEN_DIR)
	$(call write_netlist,$(BANK_LAST_DB),$(SCAN_BROKEN_DIR)/intact.v,$(SCAN_BROKEN_DIR)/netlist.log)
	python3 scripts/scan_shift.py break $(SCAN_BROKEN_DIR)/intact.v $(SCAN_BROKEN_DIR)/icc_bank.v
	python3 scripts/scan_shift.py prepare --top icc_bank --chains 2 \
	  --netlist $(SCAN_BROKEN_DIR)/icc_bank.v $(SCAN_MODELS) --out $(SCAN_BROKEN_DIR)
	$(call shift_simulate,$(SCAN_BROKEN_DIR),simulation.log) || { tail -20 $(SCAN_BROKEN_DIR)/simulation.log; exit 1; }
	@python3 scripts/scan_shift.py judge --out $(SCAN_BROKEN_DIR) > $(SCAN_BROKEN_DIR)/judge.log; \
	status=$$?; cat $(SCAN_BROKEN_DIR)/judge.log; \
	if [ $$status -eq 1 ] && grep -q '^scan_shift: FAIL, chain' $(SCAN_BROKEN_DIR)/judge.log; then \
	  echo "scan-fixture: the broken chain was rejected, as it must be"; \
	else \
	  echo "scan-fixture: the broken chain was not rejected"; exit 1; \
	fi

# Four-state reset check of the routed netlists, the top with its banks
XRESET_NETLIST_DIR := $(CHECK_DIR)/xreset
xreset-netlist:
	rm -rf $(XRESET_NETLIST_DIR)
	mkdir -p $(XRESET_NETLIST_DIR)
	$(call write_netlist,$(TOP_LAST_DB),$(XRESET_NETLIST_DIR)/icc_top.v,$(XRESET_NETLIST_DIR)/netlist.log)
	$(call write_netlist,$(BANK_LAST_DB),$(XRESET_NETLIST_DIR)/icc_bank.v,$(XRESET_NETLIST_DIR)/bank_netlist.log)
	python3 scripts/scan_shift.py models --top icc_top --netlist $(XRESET_NETLIST_DIR)/icc_top.v \
	  --netlist $(XRESET_NETLIST_DIR)/icc_bank.v $(SCAN_MODELS) --bench tb/icc_xreset_tb.sv --out $(XRESET_NETLIST_DIR)
	$(call xreset_simulate,$(XRESET_NETLIST_DIR),simulation.log); status=$$?; \
	  grep -v '^- ' $(XRESET_NETLIST_DIR)/simulation.log | tail -n 5; \
	  test $$status -eq 0 && test "$$(grep -v '^$$' $(XRESET_NETLIST_DIR)/simulation.log | grep -v '^- ' | tail -n 1)" = "BENCH PASS"

# SLVT share and utilization of each level
vt-share:
	python3 scripts/vt_share.py --level icc_bank --def $(BANK_LAST_DEF)
	python3 scripts/vt_share.py --level icc_top --def $(TOP_LAST_DEF)

utilization:
	python3 scripts/utilization.py --level icc_bank --def $(BANK_LAST_DEF)
	python3 scripts/utilization.py --level icc_top --def $(TOP_LAST_DEF) --lef $(BANK_DIR)/icc_bank.lef \
	  --setup flow/top/setup.tcl

# The check must reject a top whose west region is drawn too small for its
# cells (design review R4-5): the fixture moves every bank 56 um west and
# packs the west region's cells into the 26 um left of them.
UTILIZATION_FIXTURE_DIR := $(CHECK_DIR)/utilization
utilization-fixture:
	rm -rf $(UTILIZATION_FIXTURE_DIR)
	mkdir -p $(UTILIZATION_FIXTURE_DIR)
	awk '$$1 == "-" && $$2 ~ /^u_bank[0-7]$$/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i+1) -= 56000; break } } \
	  $$1 == "-" && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^FILLER/ { for (i = 1; i <= NF; i++) \
	    if ($$i == "(" && $$(i+1) < 81636) { $$(i+1) = int(1080 + ($$(i+1) - 1080) * 0.3); break } } { print }' \
	  $(TOP_LAST_DEF) > $(UTILIZATION_FIXTURE_DIR)/final.def
	@python3 scripts/utilization.py --level icc_top --def $(UTILIZATION_FIXTURE_DIR)/final.def \
	  --lef $(BANK_DIR)/icc_bank.lef --setup flow/top/setup.tcl > $(UTILIZATION_FIXTURE_DIR)/utilization.log; \
	status=$$?; cat $(UTILIZATION_FIXTURE_DIR)/utilization.log; \
	if [ $$status -eq 1 ] && grep -q '^utilization: FAIL, icc_top west region' $(UTILIZATION_FIXTURE_DIR)/utilization.log; then \
	  echo "utilization-fixture: the crowded west region was rejected, as it must be"; \
	else \
	  echo "utilization-fixture: the crowded west region was not rejected"; exit 1; \
	fi

# Flat timing of the top with its banks
# It reads the final netlists and parasitics that a whole sign-off run of
# each level writes, and fails while they are missing.
FLAT_DIR := $(CHECK_DIR)/flat
BANK_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/icc_bank
TOP_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/icc_top
flat-timing:
	mkdir -p $(FLAT_DIR)
	FLAT_DIR=$(abspath $(FLAT_DIR)) \
	  BANK_NETLIST=$(BANK_SIGNOFF_DIR)/layout/final.v TOP_NETLIST=$(TOP_SIGNOFF_DIR)/layout/final.v \
	  BANK_SPEF_SLOW=$(BANK_SIGNOFF_DIR)/parasitics/SS.spef BANK_SPEF_FAST=$(BANK_SIGNOFF_DIR)/parasitics/FF.spef \
	  TOP_SPEF_SLOW=$(TOP_SIGNOFF_DIR)/parasitics/SS.spef TOP_SPEF_FAST=$(TOP_SIGNOFF_DIR)/parasitics/FF.spef \
	  $(flat_time) > $(FLAT_DIR)/flat.log 2>&1; status=$$?; \
	  grep '^flat_timing:' $(FLAT_DIR)/flat.log || tail -20 $(FLAT_DIR)/flat.log; exit $$status

# Every own sign-off script, each run whatever the others give
SIGNOFF_SCRIPTS := scan-bank scan-top scan-fixture vt-share utilization flat-timing
signoff-scripts:
	@failed=""; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory -f scripts/checks.mk BUILD_DIR=$(BUILD_DIR) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts: pass"

# Flat clock insertion and skew at the slow corner, from the top's clock port
# to every register and SRAM in the top and the banks, in ps
.PHONY: flat-clock
FLAT_CLOCK_LIMITS := 600 100
flat-clock:
	mkdir -p $(FLAT_DIR)
	FLAT_DIR=$(abspath $(FLAT_DIR)) CLOCK_LIMITS="$(FLAT_CLOCK_LIMITS)" \
	  BANK_NETLIST=$(BANK_SIGNOFF_DIR)/layout/final.v TOP_NETLIST=$(TOP_SIGNOFF_DIR)/layout/final.v \
	  BANK_SPEF_SLOW=$(BANK_SIGNOFF_DIR)/parasitics/SS.spef TOP_SPEF_SLOW=$(TOP_SIGNOFF_DIR)/parasitics/SS.spef \
	  $(flat_clock) > $(FLAT_DIR)/clock.log 2>&1; status=$$?; \
	  grep '^flat_clock:' $(FLAT_DIR)/clock.log || tail -20 $(FLAT_DIR)/clock.log; exit $$status
