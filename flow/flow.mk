# Layout flow, from synthesis to GDS, timing views and sign-off
#
# Run from the repository root: make -f flow/flow.mk bank-final
# A stage is redone when the hash of its inputs differs from its stamp.

include tools/tools.mk

BUILD_DIR ?= build
BANK_DIR := $(BUILD_DIR)/icc_bank
TOP_DIR := $(BUILD_DIR)/icc_top

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
BANK_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
FLOW_LIBRARY := flow/common.tcl flow/scan.tcl $(LAYOUT_HOOK_FILES)
SIGNOFF_SDC := /opt/signoff/sdc.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Picture of a layout: $(call picture_session,SCRIPT,LOG)
picture_session = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# Hash of files' contents and some words
hash = $(shell { cat $(1); echo '$(2)'; } 2>/dev/null | sha256sum | cut -c1-16)

# Force a stage whose stamp holds another hash
stale = $(if $(filter $(2),$(shell cat $(1) 2>/dev/null)),,force)

BANK_SYNTH_HASH := $(call hash,$(BANK_RTL) constraints/icc_bank.sdc tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS))
BANK_FLOORPLAN_HASH := $(call hash,$(FLOW_LIBRARY) flow/bank/setup.tcl flow/bank/floorplan.tcl,$(BANK_SYNTH_HASH))
BANK_PDN_HASH := $(call hash,flow/bank/pdn.tcl,$(BANK_FLOORPLAN_HASH))
BANK_PLACE_HASH := $(call hash,flow/bank/place.tcl,$(BANK_PDN_HASH))
BANK_CTS_HASH := $(call hash,flow/bank/cts.tcl,$(BANK_PLACE_HASH))
BANK_ROUTE_HASH := $(call hash,flow/bank/route.tcl,$(BANK_CTS_HASH))
BANK_FINAL_HASH := $(call hash,flow/bank/final.tcl,$(BANK_ROUTE_HASH))
BANK_GDS_HASH := $(call hash,flow/gds_merge.py,$(BANK_FINAL_HASH))
BANK_VIEWS_HASH := $(call hash,flow/bank/views.tcl constraints/icc_bank.sdc,$(BANK_FINAL_HASH))
BANK_PICTURE_HASH := $(call hash,flow/picture.tcl,$(BANK_FINAL_HASH))

TOP_SYNTH_HASH := $(call hash,$(TOP_RTL) constraints/icc_top.sdc tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS) icc_gather_column)
TOP_PIN_PLACEMENT ?=
TOP_FLOORPLAN_HASH := $(call hash,$(FLOW_LIBRARY) flow/top/setup.tcl flow/top/floorplan.tcl $(TOP_PIN_PLACEMENT),$(TOP_SYNTH_HASH) $(BANK_VIEWS_HASH))
TOP_PDN_HASH := $(call hash,flow/top/pdn.tcl,$(TOP_FLOORPLAN_HASH))
TOP_PLACE_HASH := $(call hash,flow/top/place.tcl,$(TOP_PDN_HASH))
TOP_GROUTE_HASH := $(call hash,flow/top/groute.tcl,$(TOP_PLACE_HASH))
TOP_CTS_HASH := $(call hash,flow/top/cts.tcl,$(TOP_PLACE_HASH))
TOP_ROUTE_ADJUSTMENT ?=
TOP_ROUTE_HASH := $(call hash,flow/top/route.tcl,$(TOP_CTS_HASH) $(TOP_ROUTE_ADJUSTMENT))
# A revision that sets TOP_ECO_SETUP_MARGIN (ps) repairs its routed layout
# again in an ECO stage, and its final database is taken from that stage.
TOP_ECO_SETUP_MARGIN ?=
TOP_ECO_HASH := $(call hash,flow/top/eco.tcl,$(TOP_ROUTE_HASH) $(TOP_ECO_SETUP_MARGIN))
TOP_LAST_STAGE := $(if $(TOP_ECO_SETUP_MARGIN),eco,route)
TOP_FINAL_HASH := $(call hash,flow/top/final.tcl,$(if $(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HASH),$(TOP_ROUTE_HASH)) $(TOP_LAST_STAGE))
TOP_GDS_HASH := $(call hash,flow/gds_merge.py,$(TOP_FINAL_HASH) $(BANK_GDS_HASH))
TOP_VIEWS_HASH := $(call hash,flow/top/views.tcl constraints/icc_top.sdc,$(TOP_FINAL_HASH))
TOP_PICTURE_HASH := $(call hash,flow/picture.tcl,$(TOP_FINAL_HASH))

.PHONY: force flow bank-synth bank-floorplan bank-pdn bank-place bank-cts \
  bank-route bank-final bank-gds bank-views bank-picture bank-clock-report signoff-bank \
  top-synth top-floorplan top-pdn top-place top-groute top-cts top-route top-eco top-final top-gds \
  top-views top-picture top-clock-report signoff-top \
  check-floorplan check-floorplan-fixture

flow: top-groute check-floorplan

bank-synth: $(BANK_DIR)/synth.stamp
bank-floorplan: $(BANK_DIR)/floorplan.stamp
bank-pdn: $(BANK_DIR)/pdn.stamp
bank-place: $(BANK_DIR)/place.stamp
bank-cts: $(BANK_DIR)/cts.stamp
bank-route: $(BANK_DIR)/route.stamp
bank-final: $(BANK_DIR)/final.stamp
bank-gds: $(BANK_DIR)/gds.stamp
bank-views: $(BANK_DIR)/views.stamp
bank-picture: $(BANK_DIR)/picture.stamp
top-synth: $(TOP_DIR)/synth.stamp
top-floorplan: $(TOP_DIR)/floorplan.stamp
top-pdn: $(TOP_DIR)/pdn.stamp
top-place: $(TOP_DIR)/place.stamp
top-groute: $(TOP_DIR)/groute.stamp
top-cts: $(TOP_DIR)/cts.stamp
top-route: $(TOP_DIR)/route.stamp
top-eco: $(TOP_DIR)/eco.stamp
top-final: $(TOP_DIR)/final.stamp
top-gds: $(TOP_DIR)/gds.stamp
top-views: $(TOP_DIR)/views.stamp
top-picture: $(TOP_DIR)/picture.stamp

# Synthesis
$(BANK_DIR)/synth.stamp: $(call stale,$(BANK_DIR)/synth.stamp,$(BANK_SYNTH_HASH))
	mkdir -p $(BANK_DIR)/synth
	$(call synthesize,icc_bank,constraints/icc_bank.sdc,$(BANK_DIR)/icc_bank.v,$(BANK_DIR)/synth,,$(BANK_RTL))
	echo $(BANK_SYNTH_HASH) > $@

$(TOP_DIR)/synth.stamp: $(call stale,$(TOP_DIR)/synth.stamp,$(TOP_SYNTH_HASH))
	mkdir -p $(TOP_DIR)/synth
	KEEP_HIERARCHY="icc_gather_column" $(call synthesize,icc_top,constraints/icc_top.sdc,$(TOP_DIR)/icc_top.v,$(TOP_DIR)/synth,icc_bank,$(TOP_RTL))
	echo $(TOP_SYNTH_HASH) > $@

# Bank layout
$(BANK_DIR)/floorplan.stamp: $(call stale,$(BANK_DIR)/floorplan.stamp,$(BANK_FLOORPLAN_HASH)) | $(BANK_DIR)/synth.stamp
	$(call layout_session,$(BANK_DIR),flow/bank/floorplan.tcl,$(BANK_DIR)/floorplan.log)
	grep '^floorplan:' $(BANK_DIR)/floorplan.log
	echo $(BANK_FLOORPLAN_HASH) > $@

$(BANK_DIR)/pdn.stamp: $(call stale,$(BANK_DIR)/pdn.stamp,$(BANK_PDN_HASH)) | $(BANK_DIR)/floorplan.stamp
	$(call layout_session,$(BANK_DIR),flow/bank/pdn.tcl,$(BANK_DIR)/pdn.log)
	echo $(BANK_PDN_HASH) > $@

$(BANK_DIR)/place.stamp: $(call stale,$(BANK_DIR)/place.stamp,$(BANK_PLACE_HASH)) | $(BANK_DIR)/pdn.stamp
	$(call layout_session,$(BANK_DIR),flow/bank/place.tcl,$(BANK_DIR)/place.log)
	grep '^place:' $(BANK_DIR)/place.log
	echo $(BANK_PLACE_HASH) > $@

$(BANK_DIR)/cts.stamp: $(call stale,$(BANK_DIR)/cts.stamp,$(BANK_CTS_HASH)) | $(BANK_DIR)/place.stamp
	$(call layout_session,$(BANK_DIR),flow/bank/cts.tcl,$(BANK_DIR)/cts.log)
	grep '^cts:' $(BANK_DIR)/cts.log
	echo $(BANK_CTS_HASH) > $@

# Clock insertion and skew, bank pin to every register and SRAM (slow corner)
bank-clock-report: $(BANK_DIR)/cts.stamp
	CLOCK_SETUP=flow/bank/setup.tcl CLOCK_STAGE=cts CLOCK_LIMITS="250 40" \
	  $(call layout_session,$(BANK_DIR),scripts/clock_report.tcl,$(BANK_DIR)/clock_report.log)
	grep '^clock_report:' $(BANK_DIR)/clock_report.log

$(BANK_DIR)/route.stamp: $(call stale,$(BANK_DIR)/route.stamp,$(BANK_ROUTE_HASH)) | $(BANK_DIR)/cts.stamp
	$(call layout_session,$(BANK_DIR),flow/bank/route.tcl,$(BANK_DIR)/route.log)
	grep '^groute:\|^grepair:\|^route:' $(BANK_DIR)/route.log
	echo $(BANK_ROUTE_HASH) > $@

$(BANK_DIR)/final.stamp: $(call stale,$(BANK_DIR)/final.stamp,$(BANK_FINAL_HASH)) | $(BANK_DIR)/route.stamp
	$(call layout_session,$(BANK_DIR),flow/bank/final.tcl,$(BANK_DIR)/final.log)
	grep '^final:' $(BANK_DIR)/final.log
	echo $(BANK_FINAL_HASH) > $@

# GDS from the final DEF and the kit's cell layouts; the SRAMs have none.
$(BANK_DIR)/gds.stamp: $(call stale,$(BANK_DIR)/gds.stamp,$(BANK_GDS_HASH)) | $(BANK_DIR)/final.stamp
	$(PYTHON) flow/gds_merge.py --def $(BANK_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $(BANK_DIR)/final.gds > $(BANK_DIR)/gds.log 2>&1 || { tail -20 $(BANK_DIR)/gds.log; exit 1; }
	tail -3 $(BANK_DIR)/gds.log
	echo $(BANK_GDS_HASH) > $@

# Timing views, one session a corner, from constraints without driving cells
$(BANK_DIR)/views.stamp: $(call stale,$(BANK_DIR)/views.stamp,$(BANK_VIEWS_HASH)) | $(BANK_DIR)/final.stamp
	grep -v '^set_driving_cell' constraints/icc_bank.sdc > $(BANK_DIR)/icc_bank_views.sdc
	for corner in slow typical fast; do \
	  LIBERTY_CORNERS=$$corner $(call layout_session,$(BANK_DIR),flow/bank/views.tcl,$(BANK_DIR)/views_$$corner.log); \
	  grep '^views:' $(BANK_DIR)/views_$$corner.log; \
	done
	echo $(BANK_VIEWS_HASH) > $@

$(BANK_DIR)/picture.stamp: $(call stale,$(BANK_DIR)/picture.stamp,$(BANK_PICTURE_HASH)) | $(BANK_DIR)/final.stamp
	PICTURE_DEF=$(BANK_DIR)/final.def PICTURE_LEFS= PICTURE_PNG=$(BANK_DIR)/final.png PICTURE_RESOLUTION=0.1 \
	  $(call picture_session,flow/picture.tcl,$(BANK_DIR)/picture.log)
	echo $(BANK_PICTURE_HASH) > $@

# Whole sign-off, one run at a time
signoff-bank: $(BANK_DIR)/gds.stamp $(BANK_DIR)/views.stamp $(BANK_DIR)/picture.stamp
	signoff run signoff/icc_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Top layout, on the routed bank's abstract and views
$(TOP_DIR)/floorplan.stamp: $(call stale,$(TOP_DIR)/floorplan.stamp,$(TOP_FLOORPLAN_HASH)) | $(TOP_DIR)/synth.stamp $(BANK_DIR)/views.stamp
	TOP_PIN_PLACEMENT=$(TOP_PIN_PLACEMENT) $(call layout_session,$(TOP_DIR),flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log)
	grep '^floorplan:' $(TOP_DIR)/floorplan.log
	echo $(TOP_FLOORPLAN_HASH) > $@

$(TOP_DIR)/pdn.stamp: $(call stale,$(TOP_DIR)/pdn.stamp,$(TOP_PDN_HASH)) | $(TOP_DIR)/floorplan.stamp
	$(call layout_session,$(TOP_DIR),flow/top/pdn.tcl,$(TOP_DIR)/pdn.log)
	echo $(TOP_PDN_HASH) > $@

$(TOP_DIR)/place.stamp: $(call stale,$(TOP_DIR)/place.stamp,$(TOP_PLACE_HASH)) | $(TOP_DIR)/pdn.stamp
	$(call layout_session,$(TOP_DIR),flow/top/place.tcl,$(TOP_DIR)/place.log)
	grep '^place:' $(TOP_DIR)/place.log
	echo $(TOP_PLACE_HASH) > $@

$(TOP_DIR)/groute.stamp: $(call stale,$(TOP_DIR)/groute.stamp,$(TOP_GROUTE_HASH)) | $(TOP_DIR)/place.stamp
	$(call layout_session,$(TOP_DIR),flow/top/groute.tcl,$(TOP_DIR)/groute.log)
	grep '^groute:\|^channel:' $(TOP_DIR)/groute.log
	echo $(TOP_GROUTE_HASH) > $@

$(TOP_DIR)/cts.stamp: $(call stale,$(TOP_DIR)/cts.stamp,$(TOP_CTS_HASH)) | $(TOP_DIR)/place.stamp
	$(call layout_session,$(TOP_DIR),flow/top/cts.tcl,$(TOP_DIR)/cts.log)
	grep '^cts:' $(TOP_DIR)/cts.log
	echo $(TOP_CTS_HASH) > $@

# Trunk insertion and balance, top clock port to every bank clock pin (slow corner)
# The trunk is judged on the extracted routes. At the tree stage its wires are
# estimated from placement with the clock wire's resistance, and the trunk,
# which is routed on M6 and M7, read 30 to 37 ps higher there.
top-clock-report: $(TOP_DIR)/final.stamp
	CLOCK_SETUP=flow/top/setup.tcl CLOCK_STAGE=final CLOCK_SINKS=macros CLOCK_LIMITS="340 20" \
	  $(call layout_session,$(TOP_DIR),scripts/clock_report.tcl,$(TOP_DIR)/clock_report.log)
	grep '^clock_report:' $(TOP_DIR)/clock_report.log

$(TOP_DIR)/route.stamp: $(call stale,$(TOP_DIR)/route.stamp,$(TOP_ROUTE_HASH)) | $(TOP_DIR)/cts.stamp
	TOP_ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) $(call layout_session,$(TOP_DIR),flow/top/route.tcl,$(TOP_DIR)/route.log)
	grep '^groute:\|^grepair:\|^route:' $(TOP_DIR)/route.log
	echo $(TOP_ROUTE_HASH) > $@

$(TOP_DIR)/eco.stamp: $(call stale,$(TOP_DIR)/eco.stamp,$(TOP_ECO_HASH)) | $(TOP_DIR)/route.stamp
	TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) $(call layout_session,$(TOP_DIR),flow/top/eco.tcl,$(TOP_DIR)/eco.log)
	grep '^eco:' $(TOP_DIR)/eco.log
	echo $(TOP_ECO_HASH) > $@

$(TOP_DIR)/final.stamp: $(call stale,$(TOP_DIR)/final.stamp,$(TOP_FINAL_HASH)) | $(TOP_DIR)/$(TOP_LAST_STAGE).stamp
	TOP_FINAL_FROM=$(TOP_LAST_STAGE) $(call layout_session,$(TOP_DIR),flow/top/final.tcl,$(TOP_DIR)/final.log)
	grep '^final:' $(TOP_DIR)/final.log
	echo $(TOP_FINAL_HASH) > $@

# GDS with the bank's own GDS in each bank instance
$(TOP_DIR)/gds.stamp: $(call stale,$(TOP_DIR)/gds.stamp,$(TOP_GDS_HASH)) | $(TOP_DIR)/final.stamp $(BANK_DIR)/gds.stamp
	$(PYTHON) flow/gds_merge.py --def $(TOP_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(BANK_DIR)/icc_bank.lef --gds $(BANK_DIR)/final.gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $(TOP_DIR)/final.gds > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	tail -3 $(TOP_DIR)/gds.log
	echo $(TOP_GDS_HASH) > $@

# Abstract and timing views, one session a corner, from constraints without driving cells
$(TOP_DIR)/views.stamp: $(call stale,$(TOP_DIR)/views.stamp,$(TOP_VIEWS_HASH)) | $(TOP_DIR)/final.stamp
	grep -v '^set_driving_cell' constraints/icc_top.sdc > $(TOP_DIR)/icc_top_views.sdc
	for corner in slow typical fast; do \
	  LIBERTY_CORNERS=$$corner $(call layout_session,$(TOP_DIR),flow/top/views.tcl,$(TOP_DIR)/views_$$corner.log); \
	  grep '^views:' $(TOP_DIR)/views_$$corner.log; \
	done
	echo $(TOP_VIEWS_HASH) > $@

$(TOP_DIR)/picture.stamp: $(call stale,$(TOP_DIR)/picture.stamp,$(TOP_PICTURE_HASH)) | $(TOP_DIR)/final.stamp
	PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_LEFS=$(BANK_DIR)/icc_bank.lef PICTURE_PNG=$(TOP_DIR)/final.png PICTURE_RESOLUTION=0.3 \
	  $(call picture_session,flow/picture.tcl,$(TOP_DIR)/picture.log)
	echo $(TOP_PICTURE_HASH) > $@

# The top's sign-off reads the bank's own run, so the bank's goes first.
signoff-top: $(TOP_DIR)/gds.stamp $(TOP_DIR)/picture.stamp
	signoff run signoff/icc_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Floorplan and scan checks
check-floorplan: $(BANK_DIR)/place.stamp $(TOP_DIR)/place.stamp
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py --level icc_bank \
	  --def $(BANK_DIR)/place.def --netlist $(BANK_DIR)/icc_bank.v --setup flow/bank/setup.tcl
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py --level icc_top \
	  --def $(TOP_DIR)/place.def --setup flow/top/setup.tcl --lef $(BANK_DIR)/icc_bank.lef

# The check must reject a bank sized with plain flops (design review DR-12).
check-floorplan-fixture:
	@if FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py --level icc_bank --only utilization \
	  --def tests/cases/plain_flop_count/floorplan.def --netlist tests/cases/plain_flop_count/icc_bank.v \
	  --setup flow/bank/setup.tcl; then \
	  echo "check-floorplan-fixture: the plain-flop outline was accepted"; exit 1; \
	else \
	  echo "check-floorplan-fixture: the plain-flop outline was rejected, as it must be"; \
	fi

force:
