# Handoff of release 1.2, both revisions
#
# Both revisions take the 1.1 bank with spares, which release 1.2 leaves
# unchanged, and each its own 1.2 top. Each is brought up to date by its
# stages before it is gathered into build/handoff/<revision>/. Included after
# eco/metal_eco.mk.

.PHONY: handoff-base-12 handoff-final-12

handoff-base-12: $(call R11_HANDOFF_STAMPS,$(R11_BANK_DIR)) $(call R11_HANDOFF_STAMPS,$(R12_TOP_DIR))
	$(call handoff_revision,base-12,$(R11_BANK_DIR),$(R12_TOP_DIR),--prefix icc_bank=r11- --prefix icc_top=r12-)

handoff-final-12: $(call R11_HANDOFF_STAMPS,$(R11_BANK_DIR)) $(call R11_HANDOFF_STAMPS,$(R12F_TOP_DIR)) r12f-bank-link
	$(call handoff_revision,final-12,$(R12F_DIR)/icc_bank,$(R12F_TOP_DIR),--prefix icc_bank=r11- --prefix icc_top=r12f-)
