# 900 MHz grade: placed trial of the bank and the base top
#
# Run from the repository root: make study900-place
# Each level is synthesized from release 1.2's RTL with the study's
# constraints, laid out on the released floorplan and placed with the
# released flow's repair. Nothing here enters a released stage's hash.

STUDY_DIR := $(BUILD_DIR)/study900
STUDY_BANK_DIR := $(STUDY_DIR)/icc_bank
STUDY_TOP_DIR := $(STUDY_DIR)/icc_top
STUDY_BANK_SDC := constraints/study900/icc_bank.sdc
STUDY_TOP_SDC := constraints/study900/icc_top.sdc

# Build folder of the released floorplans that the trial keeps
STUDY_RELEASED_BUILD ?= $(BUILD_DIR)
STUDY_BANK_FLOORPLAN := $(STUDY_RELEASED_BUILD)/icc_bank/floorplan.def
STUDY_TOP_PINS := $(STUDY_RELEASED_BUILD)/icc_top/pins.txt

# The bank of release 1.2 is the 1.0 bank's RTL, and the base top is made
# from the patched sources of build/r12/src (make r12-src).
STUDY_BANK_RTL := $(BANK_RTL)
STUDY_TOP_RTL := $(addprefix $(R12_DIR)/src/,$(TOP_RTL))

STUDY_BANK_SYNTH_HASH := $(call hash,$(STUDY_BANK_RTL) $(STUDY_BANK_SDC) tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS))
STUDY_BANK_FLOORPLAN_HASH := $(call hash,$(FLOW_LIBRARY) flow/bank/setup.tcl flow/study900/bank_setup.tcl \
  flow/study900/bank_floorplan.tcl $(STUDY_BANK_FLOORPLAN),$(STUDY_BANK_SYNTH_HASH))
STUDY_BANK_PDN_HASH := $(call hash,flow/study900/bank_pdn.tcl,$(STUDY_BANK_FLOORPLAN_HASH))
STUDY_BANK_PLACE_HASH := $(call hash,flow/study900/bank_place.tcl,$(STUDY_BANK_PDN_HASH))
STUDY_BANK_VIEW_HASH := $(call hash,flow/study900/bank_view.tcl,$(STUDY_BANK_PLACE_HASH))

STUDY_TOP_SYNTH_HASH := $(call hash,$(STUDY_TOP_RTL) $(STUDY_TOP_SDC) tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS) icc_gather_column)
STUDY_TOP_FLOORPLAN_HASH := $(call hash,$(FLOW_LIBRARY) flow/top/setup.tcl flow/study900/top_setup.tcl \
  flow/study900/top_floorplan.tcl $(STUDY_TOP_PINS),$(STUDY_TOP_SYNTH_HASH) $(STUDY_BANK_VIEW_HASH))
STUDY_TOP_PDN_HASH := $(call hash,flow/study900/top_pdn.tcl,$(STUDY_TOP_FLOORPLAN_HASH))
STUDY_TOP_PLACE_HASH := $(call hash,flow/study900/top_place.tcl,$(STUDY_TOP_PDN_HASH))

# The trial runs beside other jobs on four threads.
$(STUDY_DIR)/%: THREADS := 4
study900-%: THREADS := 4

.PHONY: study900-place study900-bank-synth study900-bank-floorplan study900-bank-pdn study900-bank-place \
  study900-bank-view study900-top-synth study900-top-floorplan study900-top-pdn study900-top-place

study900-place: study900-bank-place study900-top-place

study900-bank-synth: $(STUDY_BANK_DIR)/synth.stamp
study900-bank-floorplan: $(STUDY_BANK_DIR)/floorplan.stamp
study900-bank-pdn: $(STUDY_BANK_DIR)/pdn.stamp
study900-bank-place: $(STUDY_BANK_DIR)/place.stamp
study900-bank-view: $(STUDY_BANK_DIR)/view.stamp
study900-top-synth: $(STUDY_TOP_DIR)/synth.stamp
study900-top-floorplan: $(STUDY_TOP_DIR)/floorplan.stamp
study900-top-pdn: $(STUDY_TOP_DIR)/pdn.stamp
study900-top-place: $(STUDY_TOP_DIR)/place.stamp

# Synthesis with the study's constraints
$(STUDY_BANK_DIR)/synth.stamp: $(call stale,$(STUDY_BANK_DIR)/synth.stamp,$(STUDY_BANK_SYNTH_HASH))
	mkdir -p $(STUDY_BANK_DIR)/synth
	$(call synthesize,icc_bank,$(STUDY_BANK_SDC),$(STUDY_BANK_DIR)/icc_bank.v,$(STUDY_BANK_DIR)/synth,,$(STUDY_BANK_RTL))
	grep -i 'slack\|tns' $(STUDY_BANK_DIR)/synth/wns.rpt
	echo $(STUDY_BANK_SYNTH_HASH) > $@

$(STUDY_TOP_DIR)/synth.stamp: $(call stale,$(STUDY_TOP_DIR)/synth.stamp,$(STUDY_TOP_SYNTH_HASH)) | r12-src
	mkdir -p $(STUDY_TOP_DIR)/synth
	KEEP_HIERARCHY="icc_gather_column" $(call synthesize,icc_top,$(STUDY_TOP_SDC),$(STUDY_TOP_DIR)/icc_top.v,$(STUDY_TOP_DIR)/synth,icc_bank,$(STUDY_TOP_RTL))
	grep -i 'slack\|tns' $(STUDY_TOP_DIR)/synth/wns.rpt
	echo $(STUDY_TOP_SYNTH_HASH) > $@

# Bank layout on the released floorplan
$(STUDY_BANK_DIR)/floorplan.stamp: $(call stale,$(STUDY_BANK_DIR)/floorplan.stamp,$(STUDY_BANK_FLOORPLAN_HASH)) | $(STUDY_BANK_DIR)/synth.stamp
	RELEASED_FLOORPLAN=$(abspath $(STUDY_BANK_FLOORPLAN)) \
	  $(call layout_session,$(STUDY_BANK_DIR),flow/study900/bank_floorplan.tcl,$(STUDY_BANK_DIR)/floorplan.log)
	grep '^floorplan:\|^scan:' $(STUDY_BANK_DIR)/floorplan.log
	echo $(STUDY_BANK_FLOORPLAN_HASH) > $@

$(STUDY_BANK_DIR)/pdn.stamp: $(call stale,$(STUDY_BANK_DIR)/pdn.stamp,$(STUDY_BANK_PDN_HASH)) | $(STUDY_BANK_DIR)/floorplan.stamp
	$(call layout_session,$(STUDY_BANK_DIR),flow/study900/bank_pdn.tcl,$(STUDY_BANK_DIR)/pdn.log)
	echo $(STUDY_BANK_PDN_HASH) > $@

# Placement writes the abstract and the slow view, and the fast view
# follows in a session of its own.
$(STUDY_BANK_DIR)/place.stamp: $(call stale,$(STUDY_BANK_DIR)/place.stamp,$(STUDY_BANK_PLACE_HASH)) | $(STUDY_BANK_DIR)/pdn.stamp
	$(call layout_session,$(STUDY_BANK_DIR),flow/study900/bank_place.tcl,$(STUDY_BANK_DIR)/place.log)
	grep '^place:' $(STUDY_BANK_DIR)/place.log
	echo $(STUDY_BANK_PLACE_HASH) > $@

$(STUDY_BANK_DIR)/view.stamp: $(call stale,$(STUDY_BANK_DIR)/view.stamp,$(STUDY_BANK_VIEW_HASH)) | $(STUDY_BANK_DIR)/place.stamp
	LIBERTY_CORNERS=fast $(call layout_session,$(STUDY_BANK_DIR),flow/study900/bank_view.tcl,$(STUDY_BANK_DIR)/view_fast.log)
	grep '^views:' $(STUDY_BANK_DIR)/view_fast.log
	echo $(STUDY_BANK_VIEW_HASH) > $@

# Top layout on the placed trial bank's abstract and views, with the
# released pins
$(STUDY_TOP_DIR)/floorplan.stamp: $(call stale,$(STUDY_TOP_DIR)/floorplan.stamp,$(STUDY_TOP_FLOORPLAN_HASH)) | $(STUDY_TOP_DIR)/synth.stamp $(STUDY_BANK_DIR)/view.stamp
	TOP_PIN_PLACEMENT=$(abspath $(STUDY_TOP_PINS)) \
	  $(call layout_session,$(STUDY_TOP_DIR),flow/study900/top_floorplan.tcl,$(STUDY_TOP_DIR)/floorplan.log)
	grep '^floorplan:\|^scan:' $(STUDY_TOP_DIR)/floorplan.log
	echo $(STUDY_TOP_FLOORPLAN_HASH) > $@

$(STUDY_TOP_DIR)/pdn.stamp: $(call stale,$(STUDY_TOP_DIR)/pdn.stamp,$(STUDY_TOP_PDN_HASH)) | $(STUDY_TOP_DIR)/floorplan.stamp
	$(call layout_session,$(STUDY_TOP_DIR),flow/study900/top_pdn.tcl,$(STUDY_TOP_DIR)/pdn.log)
	echo $(STUDY_TOP_PDN_HASH) > $@

$(STUDY_TOP_DIR)/place.stamp: $(call stale,$(STUDY_TOP_DIR)/place.stamp,$(STUDY_TOP_PLACE_HASH)) | $(STUDY_TOP_DIR)/pdn.stamp
	$(call layout_session,$(STUDY_TOP_DIR),flow/study900/top_place.tcl,$(STUDY_TOP_DIR)/place.log)
	grep '^place:' $(STUDY_TOP_DIR)/place.log
	echo $(STUDY_TOP_PLACE_HASH) > $@
