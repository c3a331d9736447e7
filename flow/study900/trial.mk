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
STUDY_RELEASE_BUILD ?= $(BUILD_DIR)
STUDY_BANK_FLOORPLAN := $(STUDY_RELEASE_BUILD)/icc_bank/floorplan.def
STUDY_TOP_PINS := $(STUDY_RELEASE_BUILD)/icc_top/pins.txt

# The bank of release 1.2 is the 1.0 bank's RTL, and the base top is made
# from the patched sources of build/r12/src (make r12-src).
STUDY_BANK_RTL := $(BANK_RTL)
STUDY_TOP_RTL := $(addprefix $(R12_DIR)/src/,$(TOP_RTL))

STUDY_BANK_SYNTH_HASH := $(call hash,$(STUDY_BANK_RTL) $(STUDY_BANK_SDC) tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS))
STUDY_BANK_FLOORPLAN_HASH := $(call hash,$(FLOW_LIBRARY) flow/bank/setup.tcl flow/study900/bank_setup.tcl \
  flow/study900/bank_floorplan.tcl $(STUDY_BANK_FLOORPLAN),$(STUDY_BANK_SYNTH_HASH))
STUDY_BANK_PDN_HASH := $(call hash,flow/study900/bank_pdn.tcl,$(STUDY_BANK_FLOORPLAN_HASH))
STUDY_BANK_PLACE_HASH := $(call hash,flow/study900/bank_place.tcl,$(STUDY_BANK_PDN_HASH))
STUDY_BANK_VIEW_HASH := $(call hash,flow/study900/bank_view.tcl,$(STUDY_BANK_PLACE_HASH) fast typical)

STUDY_TOP_SYNTH_HASH := $(call hash,$(STUDY_TOP_RTL) $(STUDY_TOP_SDC) tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS) icc_gather_column)
STUDY_TOP_FLOORPLAN_HASH := $(call hash,$(FLOW_LIBRARY) flow/top/setup.tcl flow/study900/top_setup.tcl \
  flow/study900/top_floorplan.tcl $(STUDY_TOP_PINS),$(STUDY_TOP_SYNTH_HASH) $(STUDY_BANK_VIEW_HASH))
STUDY_TOP_PDN_HASH := $(call hash,flow/study900/top_pdn.tcl,$(STUDY_TOP_FLOORPLAN_HASH))
STUDY_TOP_PLACE_HASH := $(call hash,flow/study900/top_place.tcl,$(STUDY_TOP_PDN_HASH))

# The trial runs beside other jobs on four threads.
$(STUDY_DIR)/%: THREADS := 4
study900-%: THREADS := 4

.PHONY: study900-place study900-early-bank study900-early-top study900-trial-pictures study900-timing study900-bank-timing study900-top-timing study900-release-bank-timing \
  study900-bank-synth study900-bank-floorplan study900-bank-pdn study900-bank-place \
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

# Placement writes the abstract and the slow view, and the fast and
# typical views follow, one session a corner.
$(STUDY_BANK_DIR)/place.stamp: $(call stale,$(STUDY_BANK_DIR)/place.stamp,$(STUDY_BANK_PLACE_HASH)) | $(STUDY_BANK_DIR)/pdn.stamp
	$(call layout_session,$(STUDY_BANK_DIR),flow/study900/bank_place.tcl,$(STUDY_BANK_DIR)/place.log)
	grep '^place:' $(STUDY_BANK_DIR)/place.log
	echo $(STUDY_BANK_PLACE_HASH) > $@

$(STUDY_BANK_DIR)/view.stamp: $(call stale,$(STUDY_BANK_DIR)/view.stamp,$(STUDY_BANK_VIEW_HASH)) | $(STUDY_BANK_DIR)/place.stamp
	for corner in fast typical; do \
	  LIBERTY_CORNERS=$$corner $(call layout_session,$(STUDY_BANK_DIR),flow/study900/bank_view.tcl,$(STUDY_BANK_DIR)/view_$$corner.log); \
	  grep '^views:' $(STUDY_BANK_DIR)/view_$$corner.log; \
	done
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

# Timing by path class at the slow corner
# Every endpoint within 300 ps of failing enters the table with its worst path
# in full, so that each class near the period shows its worst slack. The
# classifier reads no path group with a space in its name, which the top's
# set_max_delay paths have ("path delay", 312 ps and more at the top), so the
# margin stays under them. The session loads the slow corner alone, as the
# classifier reads reports of one corner.
STUDY_SETUP_MARGIN ?= 300
STUDY_TIMING_ENV = LIBERTY_CORNERS=slow STUDY_CORNER=slow STUDY_SETUP_MARGIN=$(STUDY_SETUP_MARGIN) \
  STUDY_HOLD_MARGIN=10 STUDY_PATHS=1

# $(call study_timing,LEVEL_DIR,SETUP,DATABASE,CLASS_LEVEL,CLASS_DEFS)
define study_timing
mkdir -p $(1)/timing
TIMING_SETUP=$(abspath $(2)) TIMING_DB=$(abspath $(3)) STUDY_OUT_DIR=$(abspath $(1))/timing $(STUDY_TIMING_ENV) \
  $(call layout_session,$(1),flow/study900/timing.tcl,$(1)/timing/timing.log)
grep '^timing:\|^study900:' $(1)/timing/timing.log
python3 scripts/study900_classes.py --level $(4) --dir $(1)/timing $(5) --json $(1)/timing/classes.json \
  > $(1)/timing/classes.txt || { tail -5 $(1)/timing/classes.txt; exit 1; }
grep -A40 '^study900_classes: setup' $(1)/timing/classes.txt | sed '/^study900_classes: hold/,$$d'
endef

study900-timing: study900-bank-timing study900-top-timing

study900-bank-timing: $(STUDY_BANK_DIR)/place.stamp
	$(call study_timing,$(STUDY_BANK_DIR),flow/study900/bank_setup.tcl,$(STUDY_BANK_DIR)/place.odb,bank,--bank-def $(STUDY_BANK_DIR)/place.def)
	python3 scripts/vt_share.py --level icc_bank --def $(STUDY_BANK_DIR)/place.def
	python3 scripts/utilization.py --level icc_bank --def $(STUDY_BANK_DIR)/place.def

study900-top-timing: $(STUDY_TOP_DIR)/place.stamp
	$(call study_timing,$(STUDY_TOP_DIR),flow/study900/top_setup.tcl,$(STUDY_TOP_DIR)/place.odb,top,--top-def $(STUDY_TOP_DIR)/place.def --bank-def $(STUDY_BANK_DIR)/place.def)
	python3 scripts/vt_share.py --level icc_top --def $(STUDY_TOP_DIR)/place.def
	python3 scripts/utilization.py --level icc_top --def $(STUDY_TOP_DIR)/place.def \
	  --lef $(STUDY_BANK_DIR)/icc_bank.lef --setup flow/top/setup.tcl

# The released bank's placement at 1.25 ns, timed and classed the same way
STUDY_RELEASE_BANK_DIR := $(STUDY_DIR)/release_icc_bank
study900-release-bank-timing:
	$(call study_timing,$(STUDY_RELEASE_BANK_DIR),flow/bank/setup.tcl,$(STUDY_RELEASE_BUILD)/icc_bank/place.odb,bank,--bank-def $(STUDY_RELEASE_BUILD)/icc_bank/place.def)

# Pictures of the placed trial for the run record
study900-trial-pictures: $(STUDY_BANK_DIR)/place.stamp $(STUDY_TOP_DIR)/place.stamp
	PICTURE_DEF=$(STUDY_BANK_DIR)/place.def PICTURE_LEFS= PICTURE_PNG=runs/img/study900_trial_bank.png PICTURE_RESOLUTION=0.1 \
	  $(call picture_session,flow/picture.tcl,$(STUDY_BANK_DIR)/picture.log)
	PICTURE_DEF=$(STUDY_TOP_DIR)/place.def PICTURE_LEFS=$(STUDY_BANK_DIR)/icc_bank.lef PICTURE_PNG=runs/img/study900_trial_top.png \
	  PICTURE_RESOLUTION=0.3 $(call picture_session,flow/picture.tcl,$(STUDY_TOP_DIR)/picture.log)

# Constraints and taps of the placed trial, one run at a time
study900-early-bank: $(STUDY_BANK_DIR)/place.stamp
	signoff run signoff/icc_bank_900.toml --early $(STUDY_BANK_DIR)/place.def -j 4 \
	  --out $(SIGNOFF_OUT)/early_icc_bank_900

study900-early-top: $(STUDY_TOP_DIR)/place.stamp $(STUDY_BANK_DIR)/view.stamp
	signoff run signoff/icc_top_900.toml --early $(STUDY_TOP_DIR)/place.def -j 4 \
	  --out $(SIGNOFF_OUT)/early_icc_top_900
