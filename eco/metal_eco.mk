# Release 1.2 tops: the stray-fill status as a metal-only ECO
#
# Each revision's 1.2 top is its routed 1.1 top with spare cells of release
# 1.1 connected: scripts/eco_spares.py finds the signals, takes the spares
# and proves the changed registers, flow/top/eco_metal.tcl applies the edits
# and routes the changed nets on M2 to M4 in a scratch session
# (flow/top/eco_metal_route.tcl), and scripts/compare_layers.py shows that
# every layer from M5 and V4 up kept its shapes. Included after
# eco/top_eco.mk.

R12_TOP_DIR := $(R12_DIR)/icc_top
R12F_TOP_DIR := $(R12F_DIR)/icc_top
R12_SOURCE_HASH := $(call hash,$(TOP_RTL) constraints/icc_top.sdc tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS) $(call rtl_sections,$(R12_PATCHES)))
R12F_SOURCE_HASH := $(call hash,$(TOP_RTL) constraints/icc_top.sdc tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS) $(call rtl_sections,$(R12F_PATCHES)))
METAL_ECO_FILES := scripts/eco_spares.py scripts/eco_cones.py flow/top/eco_metal.tcl flow/top/eco_metal_route.tcl \
  flow/top/setup.tcl scripts/def_splice.py $(FLOW_LIBRARY)
METAL_ECO_LAYERS := M1 M2 M3 M4
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: r12-bank-link r12f-bank-link r12-top r12f-top r12-check-except r12f-check-except check-except-fixture

# Both 1.2 tops take the 1.1 bank, as the 1.1 tops do.
r12-bank-link:
	mkdir -p $(R12_DIR)
	ln -sfn $(abspath $(R11_BANK_DIR)) $(R12_DIR)/icc_bank

r12f-bank-link:
	mkdir -p $(R12F_DIR)
	ln -sfn $(abspath $(R11_BANK_DIR)) $(R12F_DIR)/icc_bank

# ECO stage and the stages after it, for one revision:
# $(call metal_eco_rules,NAME,TOP_DIR,START_DIR,START_HASH,SOURCE_HASH,SYNTH,BANK_LINK,DESIGN)
define metal_eco_rules
$(1)_ECO_HASH := $$(call hash,$(METAL_ECO_FILES) $(8),$(4) $(5) $(R11_BANK_VIEWS_HASH) $(METAL_ECO_LAYERS))
$(1)_GDS_HASH := $$(call hash,flow/gds_merge.py,$$($(1)_ECO_HASH) $(R11_BANK_GDS_HASH))
$(1)_VIEWS_HASH := $$(call hash,flow/top/views.tcl constraints/icc_top.sdc,$$($(1)_ECO_HASH))
$(1)_PICTURE_HASH := $$(call hash,flow/picture.tcl scripts/picture_eco.py,$$($(1)_ECO_HASH))

$(1)-top: $(1)-top-gds $(1)-top-views $(1)-top-picture $(1)-top-clock-report $(1)-check-except
$(1)-top-eco: $(2)/final.stamp
$(1)-top-final: $(2)/final.stamp
$(1)-top-gds: $(2)/gds.stamp
$(1)-top-views: $(2)/views.stamp
$(1)-top-picture: $(2)/picture.stamp

# Plan the change in spares, apply it, route the changed nets and compare
# the layers with the start
$(2)/final.stamp: $$(call stale,$(2)/final.stamp,$$($(1)_ECO_HASH)) | $(6) $(3)/final.stamp $(7) $(R11_BANK_DIR)/views.stamp
	mkdir -p $(2)/reports
	$(PYTHON) scripts/eco_spares.py --netlist $(2)/icc_top.v --database $(3)/final.v --def $(3)/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(R11_BANK_DIR)/icc_bank.lef) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --design $(8) --layers '$(METAL_ECO_LAYERS)' --out $(2)/eco_spares_edits.tcl --record $(2)/eco_spares.record \
	  > $(2)/eco_spares.log 2>&1 || { tail -20 $(2)/eco_spares.log; exit 1; }
	grep -v ' reading ' $(2)/eco_spares.log
	ECO_METAL_MODE=edit TOP_ECO_START=$(abspath $(3))/final.odb TOP_ECO_EDITS=$(abspath $(2))/eco_spares_edits.tcl \
	  $(call layout_session,$(2),flow/top/eco_metal.tcl,$(2)/eco_metal_edit.log)
	grep '^eco_metal:' $(2)/eco_metal_edit.log
	$(call layout_session,$(2),flow/top/eco_metal_route.tcl,$(2)/eco_metal_route.log)
	grep '^eco_metal_route:' $(2)/eco_metal_route.log
	$(PYTHON) scripts/def_splice.py $(2)/eco_metal_patched.def $(2)/eco_metal_routed.def $(2)/eco_metal_nets.txt \
	  $(2)/eco_metal_spliced.def $(2)/eco_metal_taps.txt
	ECO_METAL_MODE=finish $(call layout_session,$(2),flow/top/eco_metal.tcl,$(2)/eco_metal_finish.log)
	grep '^eco_metal:' $(2)/eco_metal_finish.log
	$(PYTHON) scripts/compare_layers.py --lef $(TECH_LEF) --changed $(2)/eco_metal_nets.txt \
	  $(3)/final.def $(2)/final.def > $(2)/reports/eco_metal_layers.rpt 2>&1 || { cat $(2)/reports/eco_metal_layers.rpt; exit 1; }
	tail -25 $(2)/reports/eco_metal_layers.rpt
	echo $$($(1)_ECO_HASH) > $$@

# GDS with the 1.1 bank's own GDS in each bank instance
$(2)/gds.stamp: $$(call stale,$(2)/gds.stamp,$$($(1)_GDS_HASH)) | $(2)/final.stamp $(R11_BANK_DIR)/gds.stamp
	$(PYTHON) flow/gds_merge.py --def $(2)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) $(R11_BANK_DIR)/icc_bank.lef --gds $(R11_BANK_DIR)/final.gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $(2)/final.gds > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	tail -3 $(2)/gds.log
	echo $$($(1)_GDS_HASH) > $$@

# Abstract and timing views, one session a corner, from constraints without driving cells
$(2)/views.stamp: $$(call stale,$(2)/views.stamp,$$($(1)_VIEWS_HASH)) | $(2)/final.stamp
	grep -v '^set_driving_cell' constraints/icc_top.sdc > $(2)/icc_top_views.sdc
	for corner in slow typical fast; do \
	  LIBERTY_CORNERS=$$$$corner $(call layout_session,$(2),flow/top/views.tcl,$(2)/views_$$$$corner.log); \
	  grep '^views:' $(2)/views_$$$$corner.log; \
	done
	echo $$($(1)_VIEWS_HASH) > $$@

# The whole top, and the spares that the change uses with their new wiring
$(2)/picture.stamp: $$(call stale,$(2)/picture.stamp,$$($(1)_PICTURE_HASH)) | $(2)/final.stamp
	PICTURE_DEF=$(2)/final.def PICTURE_LEFS=$(R11_BANK_DIR)/icc_bank.lef PICTURE_PNG=$(2)/final.png PICTURE_RESOLUTION=0.3 \
	  $(call picture_session,flow/picture.tcl,$(2)/picture.log)
	$(PYTHON) scripts/picture_eco.py --def $(2)/final.def --taps $(2)/eco_metal_routed.def --record $(2)/eco_spares.record \
	  --nets $(2)/eco_metal_nets.txt --lef $(TECH_LEF) --out $(2)/spares.png
	echo $$($(1)_PICTURE_HASH) > $$@

# Trunk insertion and balance, top clock port to every bank clock pin (slow corner)
$(1)-top-clock-report: $(2)/final.stamp
	CLOCK_SETUP=flow/top/setup.tcl CLOCK_STAGE=final CLOCK_SINKS=macros CLOCK_LIMITS="340 20" \
	  $(call layout_session,$(2),scripts/clock_report.tcl,$(2)/clock_report.log)
	grep '^clock_report:' $(2)/clock_report.log

# The configuration's frozen exceptions are the spare flops of the record
$(1)-check-except: $(2)/final.stamp
	$(PYTHON) scripts/check_except.py --config signoff/$(9).toml --record $(2)/eco_spares.record
endef

# A make of its own that synthesizes a 1.2 top has flow.mk's top rules in
# the same folder, so these rules are left out there.
ifneq ($(TOP_DIR),$(R12_TOP_DIR))
$(eval $(call metal_eco_rules,r12,$(R12_TOP_DIR),$(R11_TOP_DIR),$(r11_FINAL_HASH),$(R12_SOURCE_HASH),r12-synth,r12-bank-link,eco/stray_fill.spares,icc_top_12))
endif
ifneq ($(TOP_DIR),$(R12F_TOP_DIR))
$(eval $(call metal_eco_rules,r12f,$(R12F_TOP_DIR),$(R11F_TOP_DIR),$(r11f_FINAL_HASH),$(R12F_SOURCE_HASH),r12f-synth,r12f-bank-link,eco/stray_fill_final.spares,icc_top_final_12))
endif

# The comparison of the except list must reject a list with one name more
check-except-fixture: $(R12_TOP_DIR)/final.stamp
	mkdir -p $(R12_DIR)/fixture
	sed 's/^except = \[$$/except = [\n  "spare_00_dffhqn_0",/' signoff/icc_top_12.toml > $(R12_DIR)/fixture/extra_except.toml
	@if $(PYTHON) scripts/check_except.py --config $(R12_DIR)/fixture/extra_except.toml \
	  --record $(R12_TOP_DIR)/eco_spares.record; then \
	  echo "check-except-fixture: a list with an extra name was accepted"; exit 1; \
	else \
	  echo "check-except-fixture: the list with an extra name was rejected, as it must be"; \
	fi

# The change's paths at both corners in both modes
.PHONY: r12-eco-paths r12f-eco-paths
r12-eco-paths: $(R12_TOP_DIR)/final.stamp
	$(call eco_paths,$(R12_TOP_DIR))

r12f-eco-paths: $(R12F_TOP_DIR)/final.stamp
	$(call eco_paths,$(R12F_TOP_DIR))

define eco_paths
for mode in func shift; do \
  SIGNOFF_MODE=$$mode ECO_RECORD=$(abspath $(1))/eco_spares.record ECO_PATHS_REPORT=$(abspath $(1))/reports/eco_paths_$$mode.rpt \
    $(call layout_session,$(1),scripts/eco_paths.tcl,$(1)/eco_paths_$$mode.log); \
  grep '^eco_paths:' $(1)/eco_paths_$$mode.log; \
done
endef
