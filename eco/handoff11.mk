# Handoff of release 1.1, both revisions
#
# The base's handoff takes the 1.1 bank with spares and the base's ECO top;
# the final's takes the same bank, through the final's link to it, and the
# final's ECO top. Each is brought up to date by its stages before it is
# gathered into build/handoff/<revision>/. Included after eco/top_eco.mk.

.PHONY: handoff-base-11 handoff-final-11

R11_HANDOFF_STAMPS = $(foreach stamp,final gds views,$(1)/$(stamp).stamp)

handoff-base-11: $(call R11_HANDOFF_STAMPS,$(R11_BANK_DIR)) $(call R11_HANDOFF_STAMPS,$(R11_TOP_DIR))
	$(call handoff_revision,base-11,$(R11_BANK_DIR),$(R11_TOP_DIR),--prefix icc_bank=r11- --prefix icc_top=r11-)

handoff-final-11: $(call R11_HANDOFF_STAMPS,$(R11_BANK_DIR)) $(call R11_HANDOFF_STAMPS,$(R11F_TOP_DIR))
	$(call handoff_revision,final-11,$(R11F_BANK_LINK),$(R11F_TOP_DIR),--prefix icc_bank=r11- --prefix icc_top=r11f-)
