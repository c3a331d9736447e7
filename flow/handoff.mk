# Handoff of both revisions and macro comparison
#
# Run from the repository root: make handoff

ifndef BANK_DIR
include flow/flow.mk
endif

HANDOFF_DIR := $(BUILD_DIR)/handoff
# Release 2.0, the handed-over release, by default (eco/handoff900.mk);
# HANDOFF_REVISIONS="base-12 final-12" gathers release 1.2, "base-11
# final-11" release 1.1, and "base final" release 1.0's databases of this
# tree (eco/handoff11.mk and eco/handoff12.mk have the 1.1 and 1.2 rules).
HANDOFF_REVISIONS ?= base-900 final-900
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The final revision is built by a variant of the flow into a folder of its
# own. Point FINAL_BANK_DIR at the base bank where the final top reuses it.
FINAL_DIR ?= $(BUILD_DIR)/final
FINAL_BANK_DIR ?= $(FINAL_DIR)/icc_bank
FINAL_TOP_DIR ?= $(FINAL_DIR)/icc_top

.PHONY: handoff handoff-base handoff-final compare-macros compare-macros-fixture

# Parasitics of each corner and constraints of each mode of one level:
# $(call handoff_sessions,REVISION,LEVEL,LEVEL_DIR,SETUP)
define handoff_sessions
for corner in $(HANDOFF_CORNERS); do \
  LIBERTY_CORNERS=$$corner LEVEL_SETUP=$(4) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(1)/$(2))/$(2)_$$corner.spef \
    $(call layout_session,$(3),flow/handoff_spef.tcl,$(HANDOFF_DIR)/logs/$(1)/$(2)_spef_$$corner.log); \
  grep '^handoff:' $(HANDOFF_DIR)/logs/$(1)/$(2)_spef_$$corner.log; \
done
for mode in $(HANDOFF_MODES); do \
  SIGNOFF_MODE=$$mode LIBERTY_CORNERS="$(HANDOFF_CORNERS)" LEVEL_SETUP=$(4) \
    HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/$(1)/$(2))/$(2)_$$mode.sdc \
    $(call layout_session,$(3),flow/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/$(1)/$(2)_sdc_$$mode.log); \
  grep '^handoff:' $(HANDOFF_DIR)/logs/$(1)/$(2)_sdc_$$mode.log; \
done
endef

# One revision: $(call handoff_revision,REVISION,BANK_DIR,TOP_DIR[,GATHER_FLAGS])
define handoff_revision
rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
python3 scripts/handoff.py check --revision $(1) --level icc_bank=$(2) --level icc_top=$(3)
mkdir -p $(HANDOFF_DIR)/$(1)/icc_bank $(HANDOFF_DIR)/$(1)/icc_top $(HANDOFF_DIR)/logs/$(1)
$(call handoff_sessions,$(1),icc_bank,$(2),flow/bank/setup.tcl)
$(call handoff_sessions,$(1),icc_top,$(3),flow/top/setup.tcl)
python3 scripts/handoff.py gather --revision $(1) --level icc_bank=$(2) --level icc_top=$(3) \
  --out $(HANDOFF_DIR)/$(1) --target $@ $(4)
endef

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# The base is brought up to date by the flow before it is gathered.
handoff-base: $(BANK_DIR)/final.stamp $(BANK_DIR)/gds.stamp $(BANK_DIR)/views.stamp \
  $(TOP_DIR)/final.stamp $(TOP_DIR)/gds.stamp $(TOP_DIR)/views.stamp
	$(call handoff_revision,base,$(BANK_DIR),$(TOP_DIR))

handoff-final:
	$(call handoff_revision,final,$(FINAL_BANK_DIR),$(FINAL_TOP_DIR))

# Macros of the base against the final, bank instances at the top and SRAMs in the bank
BASE_DIR ?= $(BUILD_DIR)
compare-macros:
	python3 scripts/compare_macros.py $(BASE_DIR) $(FINAL_DIR)

# The comparison must reject a top whose bank u_bank3 moved 1.08 um east.
COMPARE_FIXTURE_DIR := $(BUILD_DIR)/checks/compare_macros
compare-macros-fixture:
	rm -rf $(COMPARE_FIXTURE_DIR)
	mkdir -p $(COMPARE_FIXTURE_DIR)/icc_top $(COMPARE_FIXTURE_DIR)/icc_bank
	awk '$$1 == "-" && $$2 == "u_bank3" { $$7 += 1080 } { print }' $(BASE_DIR)/icc_top/final.def \
	  > $(COMPARE_FIXTURE_DIR)/icc_top/final.def
	ln -s $(abspath $(BASE_DIR)/icc_bank/final.def) $(COMPARE_FIXTURE_DIR)/icc_bank/final.def
	@python3 scripts/compare_macros.py $(BASE_DIR) $(COMPARE_FIXTURE_DIR) > $(COMPARE_FIXTURE_DIR)/compare.log; \
	status=$$?; cat $(COMPARE_FIXTURE_DIR)/compare.log; \
	if [ $$status -eq 1 ] && grep -q '^compare_macros: FAIL, 1 difference:' $(COMPARE_FIXTURE_DIR)/compare.log \
	  && grep -q '^  DIFF  icc_top: u_bank3 is icc_bank at' $(COMPARE_FIXTURE_DIR)/compare.log; then \
	  echo "compare-macros-fixture: the moved bank was rejected, as it must be"; \
	else \
	  echo "compare-macros-fixture: the moved bank was not rejected"; exit 1; \
	fi
