# 900 MHz grade: whole sign-off of its three levels and the own scripts
#
# Included after flow/grade900/top.mk. make signoff, from an empty build
# folder, runs everything here in order.

GRADE900_SIGNOFF_FLAGS ?= --record

.PHONY: signoff-bank-900 signoff-top-900 signoff-top-final-900 grade900-xreset grade900f-xreset \
  grade900-xreset-netlist grade900f-xreset-netlist grade900-top-utilization grade900f-top-utilization \
  grade900-scripts grade900f-scripts

# Whole sign-off of each level, the bank first because the tops read its run
signoff-bank-900: grade900-bank
	signoff run signoff/icc_bank_900.toml -j $(THREADS) $(GRADE900_SIGNOFF_FLAGS)

signoff-top-900: grade900-top
	signoff run signoff/icc_top_900.toml -j $(THREADS) $(GRADE900_SIGNOFF_FLAGS)

signoff-top-final-900: grade900f-top
	signoff run signoff/icc_top_final_900.toml -j $(THREADS) $(GRADE900_SIGNOFF_FLAGS)

# Four-state reset of each revision's RTL and of its routed netlists
grade900-xreset: grade900-src
	$(MAKE) --no-print-directory xreset RTL_FILES="$(call R11_RTL,icc_top_900)" \
	  XRESET_FILES=$(GRADE900_DIR)/src/tb/icc_xreset_tb.sv XRESET_DIR=$(GRADE900_DIR)/xreset

grade900f-xreset: grade900f-src
	$(MAKE) --no-print-directory xreset RTL_FILES="$(call R11_RTL,icc_top_final_900)" \
	  XRESET_FILES=$(GRADE900F_DIR)/src/tb/icc_xreset_tb.sv XRESET_DIR=$(GRADE900F_DIR)/xreset

grade900-xreset-netlist:
	$(MAKE) --no-print-directory -f scripts/checks.mk BUILD_DIR=$(GRADE900_DIR) CHECK_DIR=$(GRADE900_DIR)/checks xreset-netlist

grade900f-xreset-netlist:
	$(MAKE) --no-print-directory -f scripts/checks.mk BUILD_DIR=$(GRADE900F_DIR) CHECK_DIR=$(GRADE900F_DIR)/checks xreset-netlist

# Utilization of each top with its west region and channel mouth
# The grade's top settings start from the released ones, which hold the
# floorplan figures that the script reads.
grade900-top-utilization:
	python3 scripts/utilization.py --level icc_top --def $(GRADE900_DIR)/icc_top/final.def \
	  --lef $(GRADE900_DIR)/icc_bank/icc_bank.lef --setup flow/top/setup.tcl

grade900f-top-utilization:
	python3 scripts/utilization.py --level icc_top --def $(GRADE900F_DIR)/icc_top/final.def \
	  --lef $(GRADE900_DIR)/icc_bank/icc_bank.lef --setup flow/top/setup.tcl

# Own scripts of each revision, each run whatever the others give
# $(call grade900_scripts,NAME,STEPS)
define grade900_scripts
@failed=""; \
for step in $(2); do \
  echo "$(1): $$step"; \
  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
done; \
if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
echo "$(1): pass"
endef

GRADE900_SCRIPTS := grade900-bank-checks grade900-top-checks grade900-top-drop-in-fixture grade900-top-utilization \
  grade900-xreset grade900-xreset-netlist
GRADE900F_SCRIPTS := grade900f-top-checks grade900f-top-utilization grade900f-xreset grade900f-xreset-netlist \
  grade900-compare-macros grade900-compare-macros-fixture

grade900-scripts:
	$(call grade900_scripts,grade900-scripts,$(GRADE900_SCRIPTS))

grade900f-scripts:
	$(call grade900_scripts,grade900f-scripts,$(GRADE900F_SCRIPTS))

# Whole sign-off of the grade from an empty build folder
# The folder is emptied rather than removed, because build may be a link.
# Each step runs whatever the earlier ones gave, and the target fails at the
# end if any of them failed.
GRADE900_SIGNOFF_STEPS := grade900-src grade900f-src signoff-bank-900 signoff-top-900 grade900-scripts \
  signoff-top-final-900 grade900f-scripts
.PHONY: signoff
signoff:
	rm -rf build/*
	@failed=""; \
	for step in $(GRADE900_SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: pass"
