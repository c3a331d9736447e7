# Release 1.1 spare cells

# Each level takes spare groups into free sites of its 1.0 routed database,
# every other cell left where it is. The bank's RTL is unchanged, so its 1.1
# database is 1.0's final one with the spares, taken through the bank's own
# final, GDS, view and picture steps in a folder of its own.
R11_DIR ?= build/r11
R11_BANK_DIR := $(R11_DIR)/icc_bank

R11_BANK_SPARES_HASH := $(call hash,flow/spares.tcl flow/bank_spares.tcl,$(BANK_FINAL_HASH))
R11_BANK_FINAL_HASH := $(call hash,flow/bank/final.tcl,$(R11_BANK_SPARES_HASH))
R11_BANK_GDS_HASH := $(call hash,flow/gds_merge.py,$(R11_BANK_FINAL_HASH))
R11_BANK_VIEWS_HASH := $(call hash,flow/bank/views.tcl constraints/icc_bank.sdc,$(R11_BANK_FINAL_HASH))
R11_BANK_PICTURE_HASH := $(call hash,flow/picture.tcl,$(R11_BANK_FINAL_HASH))

.PHONY: r11-bank r11-bank-spares r11-bank-final r11-bank-gds r11-bank-views r11-bank-picture signoff-bank-11

r11-bank: r11-bank-gds r11-bank-views r11-bank-picture
r11-bank-spares: $(R11_BANK_DIR)/spares.stamp
r11-bank-final: $(R11_BANK_DIR)/final.stamp
r11-bank-gds: $(R11_BANK_DIR)/gds.stamp
r11-bank-views: $(R11_BANK_DIR)/views.stamp
r11-bank-picture: $(R11_BANK_DIR)/picture.stamp

# Spares into the routed bank
# The stage writes route.odb, so that the bank's final stage reads it as it is.
$(R11_BANK_DIR)/spares.stamp: $(call stale,$(R11_BANK_DIR)/spares.stamp,$(R11_BANK_SPARES_HASH)) | $(BANK_DIR)/final.stamp
	mkdir -p $(R11_BANK_DIR)
	SPARES_FROM=$(abspath $(BANK_DIR))/final.odb LAYOUT_THREADS=$(THREADS) \
	  $(call layout_session,$(R11_BANK_DIR),flow/bank_spares.tcl,$(R11_BANK_DIR)/spares.log)
	grep '^spares:' $(R11_BANK_DIR)/spares.log
	echo $(R11_BANK_SPARES_HASH) > $@

$(R11_BANK_DIR)/final.stamp: $(call stale,$(R11_BANK_DIR)/final.stamp,$(R11_BANK_FINAL_HASH)) | $(R11_BANK_DIR)/spares.stamp
	$(call layout_session,$(R11_BANK_DIR),flow/bank/final.tcl,$(R11_BANK_DIR)/final.log)
	grep '^final:' $(R11_BANK_DIR)/final.log
	echo $(R11_BANK_FINAL_HASH) > $@

$(R11_BANK_DIR)/gds.stamp: $(call stale,$(R11_BANK_DIR)/gds.stamp,$(R11_BANK_GDS_HASH)) | $(R11_BANK_DIR)/final.stamp
	$(PYTHON) flow/gds_merge.py --def $(R11_BANK_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $(R11_BANK_DIR)/final.gds > $(R11_BANK_DIR)/gds.log 2>&1 || { tail -20 $(R11_BANK_DIR)/gds.log; exit 1; }
	tail -3 $(R11_BANK_DIR)/gds.log
	echo $(R11_BANK_GDS_HASH) > $@

# Timing views, one session a corner, from constraints without driving cells
$(R11_BANK_DIR)/views.stamp: $(call stale,$(R11_BANK_DIR)/views.stamp,$(R11_BANK_VIEWS_HASH)) | $(R11_BANK_DIR)/final.stamp
	grep -v '^set_driving_cell' constraints/icc_bank.sdc > $(R11_BANK_DIR)/icc_bank_views.sdc
	for corner in slow typical fast; do \
	  LIBERTY_CORNERS=$$corner $(call layout_session,$(R11_BANK_DIR),flow/bank/views.tcl,$(R11_BANK_DIR)/views_$$corner.log); \
	  grep '^views:' $(R11_BANK_DIR)/views_$$corner.log; \
	done
	echo $(R11_BANK_VIEWS_HASH) > $@

$(R11_BANK_DIR)/picture.stamp: $(call stale,$(R11_BANK_DIR)/picture.stamp,$(R11_BANK_PICTURE_HASH)) | $(R11_BANK_DIR)/final.stamp
	PICTURE_DEF=$(R11_BANK_DIR)/final.def PICTURE_LEFS= PICTURE_PNG=$(R11_BANK_DIR)/final.png PICTURE_RESOLUTION=0.1 \
	  $(call picture_session,flow/picture.tcl,$(R11_BANK_DIR)/picture.log)
	echo $(R11_BANK_PICTURE_HASH) > $@

# Whole sign-off of the 1.1 bank, one run at a time
signoff-bank-11: $(R11_BANK_DIR)/gds.stamp $(R11_BANK_DIR)/views.stamp $(R11_BANK_DIR)/picture.stamp
	signoff run signoff/icc_bank_11.toml -j $(THREADS) $(SIGNOFF_FLAGS)
