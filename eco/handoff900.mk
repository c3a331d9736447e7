# Handoff of the 900 MHz grade, both revisions
#
# Both revisions take the grade's bank, and each its own grade top. The
# sessions read the grade's settings, and through them its constraints. Each
# level is brought up to date by its stages before it is gathered into
# build/handoff/<revision>/. Included after eco/grade900_release.mk.

GRADE900_HANDOFF_STAMPS = $(foreach stamp,final gds views,$(1)/$(stamp).stamp)

# One grade revision: $(call grade900_handoff,REVISION,TOP_DIR,TOP_PREFIX)
define grade900_handoff
rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
python3 scripts/handoff.py check --revision $(1) --level icc_bank=$(GRADE900_DIR)/icc_bank --level icc_top=$(2)
mkdir -p $(HANDOFF_DIR)/$(1)/icc_bank $(HANDOFF_DIR)/$(1)/icc_top $(HANDOFF_DIR)/logs/$(1)
$(call handoff_sessions,$(1),icc_bank,$(GRADE900_DIR)/icc_bank,flow/grade900/bank/setup.tcl)
$(call handoff_sessions,$(1),icc_top,$(2),flow/grade900/top/setup.tcl)
python3 scripts/handoff.py gather --revision $(1) --level icc_bank=$(GRADE900_DIR)/icc_bank --level icc_top=$(2) \
  --out $(HANDOFF_DIR)/$(1) --target $@ --prefix icc_bank=grade900- --prefix icc_top=$(3)
endef

.PHONY: handoff-900 handoff-base-900 handoff-final-900
handoff-900: handoff-base-900 handoff-final-900

# The grade's top settings read the release 1.2 reference of their revision.
handoff-base-900: export GRADE_REFERENCE := $(abspath flow/grade900/released/icc_top.def)
handoff-base-900: $(call GRADE900_HANDOFF_STAMPS,$(GRADE900_DIR)/icc_bank) $(call GRADE900_HANDOFF_STAMPS,$(GRADE900_DIR)/icc_top)
	$(call grade900_handoff,base-900,$(GRADE900_DIR)/icc_top,grade900-)

handoff-final-900: export GRADE_REFERENCE := $(abspath flow/grade900/released/icc_top_final.def)
handoff-final-900: $(call GRADE900_HANDOFF_STAMPS,$(GRADE900_DIR)/icc_bank) $(call GRADE900_HANDOFF_STAMPS,$(GRADE900F_DIR)/icc_top)
	$(call grade900_handoff,final-900,$(GRADE900F_DIR)/icc_top,grade900f-)
