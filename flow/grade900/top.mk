# 900 MHz grade: top layout of both revisions

GRADE_TOP_SCRIPTS := flow/grade900/top
GRADE_TOP_SDC := constraints/grade900/icc_top.sdc
GRADE_BANK_DIR := build/grade900/icc_bank
GRADE_BANK_VIEWS := $(addprefix $(GRADE_BANK_DIR)/,icc_bank.lef icc_bank_slow.lib icc_bank_typical.lib icc_bank_fast.lib)
GRADE_TOP_LIBRARY := $(FLOW_LIBRARY) flow/top/setup.tcl $(addprefix $(GRADE_TOP_SCRIPTS)/,setup.tcl ports.tcl mouth.tcl)

# Synthesis runs eight threads of its own, so it is held to four cores.
GRADE_TOP_CPUS ?= 0-3

# Every layout session of the grade's top runs on four threads.
build/grade900/icc_top/%: THREADS := 4
build/grade900f/icc_top/%: THREADS := 4
grade900-top-%: THREADS := 4
grade900f-top-%: THREADS := 4
grade900-top-%: CHECK_THREADS := 4
grade900f-top-%: CHECK_THREADS := 4

GRADE_BANK_VIEWS_HASH = $(call hash,$(GRADE_BANK_VIEWS),grade bank views)
GRADE_BANK_GDS_HASH = $(call hash,$(GRADE_BANK_DIR)/final.gds,grade bank gds)

# Items that a drop-in keeps, one a line: die, rows, tracks, banks and pins
# $(call drop_in_items,DEF,PINS), where PINS is signal or all
drop_in_items = awk -v pins=$(2) '{ gsub(/  +/, " "); sub(/^ /, "") } \
  /^(DIEAREA|ROW|TRACKS) / { print; next } \
  /^- [^ ]+ icc_bank / { print; next } \
  /^PINS / { inside = 1; next } \
  /^END PINS/ { inside = 0; next } \
  inside { item = item " " $$0; if ($$0 ~ /;$$/) { if (pins == "all" || item !~ / SPECIAL /) print item; item = "" } }' $(1)

# Compare a layout's drop-in items with the reference's
# $(call drop_in,REFERENCE,DEF,PINS)
drop_in = reference=$$($(call drop_in_items,$(1),$(3)) | wc -l); \
  if [ "$$reference" -lt 100 ]; then echo "drop_in: FAIL, $(1) gives only $$reference items"; exit 1; fi; \
  if diff <($(call drop_in_items,$(1),$(3))) <($(call drop_in_items,$(2),$(3))) > $(2).drop_in.diff; then \
    echo "drop_in: $(2) has the $$reference items of $(1) ($(3) pins, rows, tracks, die and banks)"; \
  else \
    echo "drop_in: FAIL, $(2) differs from $(1) in $$(grep -c '^[<>]' $(2).drop_in.diff) lines:"; \
    head -6 $(2).drop_in.diff; exit 1; \
  fi

# Flops off the top's scan chains: the synchronizers and the register port's
# arming flop, which clears asynchronously, since the kit has no scan flop with
# a clear
GRADE_SCAN_OFF_CHAIN := $(SCAN_SYNCHRONIZERS) u_core_reset_reg.stage* u_reg_port.armed_q*

# Stages of one revision:
# $(call grade_top_rules,NAME,BUILD,DESIGN,PATCHES,REFERENCE,RELEASE)
define grade_top_rules
$(1)_TOP_DIR := $(2)/icc_top
$(1)_TOP_RTL = $$(call R11_RTL,$(3))
$(1)_SYNTH_HASH := $$(call hash,$$(TOP_RTL) $(GRADE_TOP_SDC) tools/synth.tcl $(SIGNOFF_SDC),$$(TOOL_VERSIONS) icc_gather_column $$(call rtl_sections,$(4)))
$(1)_FLOORPLAN_HASH := $$(call hash,$(GRADE_TOP_LIBRARY) $(GRADE_TOP_SCRIPTS)/floorplan.tcl $(5),$$($(1)_SYNTH_HASH) $$(GRADE_BANK_VIEWS_HASH))
$(1)_PDN_HASH := $$(call hash,$(GRADE_TOP_SCRIPTS)/pdn.tcl,$$($(1)_FLOORPLAN_HASH))
$(1)_PLACE_HASH := $$(call hash,$(GRADE_TOP_SCRIPTS)/place.tcl,$$($(1)_PDN_HASH))
$(1)_GROUTE_HASH := $$(call hash,$(GRADE_TOP_SCRIPTS)/groute.tcl,$$($(1)_PLACE_HASH))
$(1)_CTS_HASH := $$(call hash,$(GRADE_TOP_SCRIPTS)/cts.tcl,$$($(1)_PLACE_HASH))
$(1)_CTS_GROUTE_HASH := $$(call hash,$(GRADE_TOP_SCRIPTS)/groute.tcl,$$($(1)_CTS_HASH) cts)
$(1)_ROUTE_HASH := $$(call hash,$(GRADE_TOP_SCRIPTS)/route.tcl,$$($(1)_CTS_HASH))
$(1)_ECO_HASH := $$(call hash,$(GRADE_TOP_SCRIPTS)/eco.tcl,$$($(1)_ROUTE_HASH))
$(1)_FINAL_HASH := $$(call hash,$(GRADE_TOP_SCRIPTS)/final.tcl $(GRADE_TOP_SCRIPTS)/spef.tcl,$$($(1)_ECO_HASH))
$(1)_GDS_HASH := $$(call hash,flow/gds_merge.py,$$($(1)_FINAL_HASH) $$(GRADE_BANK_GDS_HASH))
$(1)_VIEWS_HASH := $$(call hash,$(GRADE_TOP_SCRIPTS)/views.tcl $(GRADE_TOP_SDC),$$($(1)_FINAL_HASH))
$(1)_PICTURE_HASH := $$(call hash,flow/picture.tcl,$$($(1)_FINAL_HASH))

.PHONY: $(1)-top $(1)-top-synth $(1)-top-floorplan $(1)-top-pdn $(1)-top-place $(1)-top-groute \
  $(1)-top-cts $(1)-top-cts-groute $(1)-top-route $(1)-top-eco $(1)-top-final $(1)-top-gds \
  $(1)-top-views $(1)-top-picture $(1)-top-drop-in $(1)-top-macros $(1)-top-vt-share \
  $(1)-top-flat-timing $(1)-top-flat-clock $(1)-top-flat-ports $(1)-top-mouth-release $(1)-top-record-picture $(1)-top-scan $(1)-top-taps-grid $(1)-top-checks

$(1)-top: $(1)-top-gds $(1)-top-views $(1)-top-picture
$(1)-top-synth: $(2)/icc_top/synth.stamp
$(1)-top-floorplan: $(2)/icc_top/floorplan.stamp
$(1)-top-pdn: $(2)/icc_top/pdn.stamp
$(1)-top-place: $(2)/icc_top/place.stamp
$(1)-top-groute: $(2)/icc_top/groute.stamp
$(1)-top-cts: $(2)/icc_top/cts.stamp
$(1)-top-cts-groute: $(2)/icc_top/cts_groute.stamp
$(1)-top-route: $(2)/icc_top/route.stamp
$(1)-top-eco: $(2)/icc_top/eco.stamp
$(1)-top-final: $(2)/icc_top/final.stamp
$(1)-top-gds: $(2)/icc_top/gds.stamp
$(1)-top-views: $(2)/icc_top/views.stamp
$(1)-top-picture: $(2)/icc_top/picture.stamp

# The revision's top reads the grade's bank views beside its own folder.
$(2)/icc_bank:
	mkdir -p $(2)
	$$(if $$(filter $(2),build/grade900),,ln -sfn $(abspath $(GRADE_BANK_DIR)) $$@)

# Synthesis of the revision's grade sources
$(2)/icc_top/synth.stamp: $$(call stale,$(2)/icc_top/synth.stamp,$$($(1)_SYNTH_HASH)) | $(1)-src
	mkdir -p $(2)/icc_top/synth
	KEEP_HIERARCHY="icc_gather_column" taskset -c $(GRADE_TOP_CPUS) env \
	  $$(call synthesize,icc_top,$(GRADE_TOP_SDC),$(2)/icc_top/icc_top.v,$(2)/icc_top/synth,icc_bank,$$($(1)_TOP_RTL))
	grep -i 'slack\|tns' $(2)/icc_top/synth/wns.rpt
	echo $$($(1)_SYNTH_HASH) > $$@

# Floorplan on the reference, checked against it before the grid adds the
# supply pins
$(2)/icc_top/floorplan.stamp: $$(call stale,$(2)/icc_top/floorplan.stamp,$$($(1)_FLOORPLAN_HASH)) | $(2)/icc_top/synth.stamp $(2)/icc_bank
	GRADE_REFERENCE=$(abspath $(5)) $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/floorplan.tcl,$(2)/icc_top/floorplan.log)
	grep '^floorplan:\|^scan:' $(2)/icc_top/floorplan.log
	@$$(call drop_in,$(5),$(2)/icc_top/floorplan.def,signal)
	echo $$($(1)_FLOORPLAN_HASH) > $$@

$(2)/icc_top/pdn.stamp: $$(call stale,$(2)/icc_top/pdn.stamp,$$($(1)_PDN_HASH)) | $(2)/icc_top/floorplan.stamp
	GRADE_REFERENCE=$(abspath $(5)) $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/pdn.tcl,$(2)/icc_top/pdn.log)
	@$$(call drop_in,$(5),$(2)/icc_top/pdn.def,all)
	echo $$($(1)_PDN_HASH) > $$@

$(2)/icc_top/place.stamp: $$(call stale,$(2)/icc_top/place.stamp,$$($(1)_PLACE_HASH)) | $(2)/icc_top/pdn.stamp
	GRADE_REFERENCE=$(abspath $(5)) $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/place.tcl,$(2)/icc_top/place.log)
	grep '^place\|^spares:\|^scan:' $(2)/icc_top/place.log
	echo $$($(1)_PLACE_HASH) > $$@

# Global route of the placed top, to judge the channel and its mouth
$(2)/icc_top/groute.stamp: $$(call stale,$(2)/icc_top/groute.stamp,$$($(1)_GROUTE_HASH)) | $(2)/icc_top/place.stamp
	GRADE_REFERENCE=$(abspath $(5)) GROUTE_FROM=place $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/groute.tcl,$(2)/icc_top/groute.log)
	grep '^groute\|^mouth:' $(2)/icc_top/groute.log
	echo $$($(1)_GROUTE_HASH) > $$@

$(2)/icc_top/cts.stamp: $$(call stale,$(2)/icc_top/cts.stamp,$$($(1)_CTS_HASH)) | $(2)/icc_top/place.stamp
	GRADE_REFERENCE=$(abspath $(5)) $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/cts.tcl,$(2)/icc_top/cts.log)
	grep '^cts' $(2)/icc_top/cts.log
	echo $$($(1)_CTS_HASH) > $$@

# Global route with the clock tree, where the run is judged before routing
$(2)/icc_top/cts_groute.stamp: $$(call stale,$(2)/icc_top/cts_groute.stamp,$$($(1)_CTS_GROUTE_HASH)) | $(2)/icc_top/cts.stamp
	GRADE_REFERENCE=$(abspath $(5)) GROUTE_FROM=cts $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/groute.tcl,$(2)/icc_top/cts_groute.log)
	grep '^groute\|^mouth:' $(2)/icc_top/cts_groute.log
	echo $$($(1)_CTS_GROUTE_HASH) > $$@

$(2)/icc_top/route.stamp: $$(call stale,$(2)/icc_top/route.stamp,$$($(1)_ROUTE_HASH)) | $(2)/icc_top/cts.stamp
	GRADE_REFERENCE=$(abspath $(5)) $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/route.tcl,$(2)/icc_top/route.log)
	grep '^groute\|^grepair\|^route\|^mouth:' $(2)/icc_top/route.log
	echo $$($(1)_ROUTE_HASH) > $$@

$(2)/icc_top/eco.stamp: $$(call stale,$(2)/icc_top/eco.stamp,$$($(1)_ECO_HASH)) | $(2)/icc_top/route.stamp
	GRADE_REFERENCE=$(abspath $(5)) $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/eco.tcl,$(2)/icc_top/eco.log)
	grep '^eco' $(2)/icc_top/eco.log
	echo $$($(1)_ECO_HASH) > $$@

# Final database, netlist and each corner's parasitics, checked against the
# reference with the supply pins
$(2)/icc_top/final.stamp: $$(call stale,$(2)/icc_top/final.stamp,$$($(1)_FINAL_HASH)) | $(2)/icc_top/eco.stamp
	GRADE_REFERENCE=$(abspath $(5)) $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/final.tcl,$(2)/icc_top/final.log)
	grep '^final' $(2)/icc_top/final.log
	for corner in slow fast; do \
	  GRADE_REFERENCE=$(abspath $(5)) LIBERTY_CORNERS=$$$$corner \
	    $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/spef.tcl,$(2)/icc_top/spef_$$$$corner.log); \
	  grep '^spef:' $(2)/icc_top/spef_$$$$corner.log; \
	done
	@$$(call drop_in,$(5),$(2)/icc_top/final.def,all)
	echo $$($(1)_FINAL_HASH) > $$@

# GDS with the grade bank's own GDS in each bank instance
$(2)/icc_top/gds.stamp: $$(call stale,$(2)/icc_top/gds.stamp,$$($(1)_GDS_HASH)) | $(2)/icc_top/final.stamp
	$$(PYTHON) flow/gds_merge.py --def $(2)/icc_top/final.def --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $$(CELL_LEFS) $(GRADE_BANK_DIR)/icc_bank.lef --gds $(GRADE_BANK_DIR)/final.gds $$(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $(2)/icc_top/final.gds > $(2)/icc_top/gds.log 2>&1 || { tail -20 $(2)/icc_top/gds.log; exit 1; }
	tail -3 $(2)/icc_top/gds.log
	echo $$($(1)_GDS_HASH) > $$@

# Abstract and timing views, one session a corner, from constraints without driving cells
$(2)/icc_top/views.stamp: $$(call stale,$(2)/icc_top/views.stamp,$$($(1)_VIEWS_HASH)) | $(2)/icc_top/final.stamp
	grep -v '^set_driving_cell' $(GRADE_TOP_SDC) > $(2)/icc_top/icc_top_views.sdc
	for corner in slow typical fast; do \
	  GRADE_REFERENCE=$(abspath $(5)) LIBERTY_CORNERS=$$$$corner \
	    $$(call layout_session,$(2)/icc_top,$(GRADE_TOP_SCRIPTS)/views.tcl,$(2)/icc_top/views_$$$$corner.log); \
	  grep '^views:' $(2)/icc_top/views_$$$$corner.log; \
	done
	echo $$($(1)_VIEWS_HASH) > $$@

$(2)/icc_top/picture.stamp: $$(call stale,$(2)/icc_top/picture.stamp,$$($(1)_PICTURE_HASH)) | $(2)/icc_top/final.stamp
	PICTURE_DEF=$(2)/icc_top/final.def PICTURE_LEFS=$(GRADE_BANK_DIR)/icc_bank.lef PICTURE_PNG=$(2)/icc_top/final.png \
	  PICTURE_RESOLUTION=0.3 $$(call picture_session,flow/picture.tcl,$(2)/icc_top/picture.log)
	echo $$($(1)_PICTURE_HASH) > $$@

# Checks of the routed top: drop-in, bank places, SLVT share, and flat
# timing and clock with the eight banks
$(1)-top-drop-in: $(2)/icc_top/final.stamp
	@$$(call drop_in,$(5),$(2)/icc_top/final.def,all)

$(1)-top-macros: $(2)/icc_top/final.stamp
	mkdir -p $(2)/checks/released/icc_top $(2)/checks/grade/icc_top
	ln -sfn $(abspath $(5)) $(2)/checks/released/icc_top/final.def
	ln -sfn $(abspath $(2))/icc_top/final.def $(2)/checks/grade/icc_top/final.def
	$$(PYTHON) scripts/compare_macros.py $(2)/checks/released $(2)/checks/grade --levels icc_top

$(1)-top-vt-share: $(2)/icc_top/final.stamp
	python3 scripts/vt_share.py --level icc_top --def $(2)/icc_top/final.def

$(1)-top-flat-timing: $(2)/icc_top/final.stamp
	mkdir -p $(2)/checks/flat
	FLAT_DIR=$(abspath $(2))/checks/flat FLAT_SDC=$(GRADE_TOP_SDC) \
	  BANK_NETLIST=$(GRADE_BANK_NETLIST) TOP_NETLIST=$(2)/icc_top/final.v \
	  BANK_SPEF_SLOW=$(GRADE_BANK_SPEF)/SS.spef BANK_SPEF_FAST=$(GRADE_BANK_SPEF)/FF.spef \
	  TOP_SPEF_SLOW=$(2)/icc_top/final_slow.spef TOP_SPEF_FAST=$(2)/icc_top/final_fast.spef \
	  $$(flat_time) > $(2)/checks/flat/flat.log 2>&1; status=$$$$?; \
	  grep '^flat_timing:' $(2)/checks/flat/flat.log || tail -20 $(2)/checks/flat/flat.log; exit $$$$status

$(1)-top-flat-clock: $(2)/icc_top/final.stamp
	mkdir -p $(2)/checks/flat
	FLAT_DIR=$(abspath $(2))/checks/flat FLAT_SDC=$(GRADE_TOP_SDC) CLOCK_LIMITS="$(FLAT_CLOCK_LIMITS)" \
	  BANK_NETLIST=$(GRADE_BANK_NETLIST) TOP_NETLIST=$(2)/icc_top/final.v \
	  BANK_SPEF_SLOW=$(GRADE_BANK_SPEF)/SS.spef TOP_SPEF_SLOW=$(2)/icc_top/final_slow.spef \
	  $$(flat_clock) > $(2)/checks/flat/clock.log 2>&1; status=$$$$?; \
	  grep '^flat_clock:' $(2)/checks/flat/clock.log || tail -20 $(2)/checks/flat/clock.log; exit $$$$status

# Port paths flat with the banks, beside the top's own figures
$(1)-top-flat-ports: $(2)/icc_top/final.stamp
	mkdir -p $(2)/checks/flat
	FLAT_SDC=$(abspath $(GRADE_TOP_SDC)) PORT_REGISTERS=$(abspath $(2))/icc_top/port_registers.txt \
	  BANK_NETLIST=$(abspath $(GRADE_BANK_NETLIST)) TOP_NETLIST=$(abspath $(2))/icc_top/final.v \
	  BANK_SPEF_SLOW=$(abspath $(GRADE_BANK_SPEF))/SS.spef BANK_SPEF_FAST=$(abspath $(GRADE_BANK_SPEF))/FF.spef \
	  TOP_SPEF_SLOW=$(abspath $(2))/icc_top/final_slow.spef TOP_SPEF_FAST=$(abspath $(2))/icc_top/final_fast.spef \
	  $$(call layout_session,$(2)/checks/flat,$(GRADE_TOP_SCRIPTS)/flat_ports.tcl,$(2)/checks/flat/ports.log)
	grep '^flat_ports:' $(2)/checks/flat/ports.log
	grep '^final: port group' $(2)/icc_top/final.log

# The same mouth figures on release 1.2's routed top of this revision, timed
# at the grade's period, from the release's build folder
$(1)-top-mouth-release:
	mkdir -p $(2)/checks/release12/icc_top
	ln -sfn $(abspath $(GRADE_BANK_DIR)) $(2)/checks/release12/icc_bank
	RELEASE_DB=$(abspath $(GRADE_RELEASE_BUILD))/$(6)/icc_top/final.odb \
	  RELEASE_MARKERS=$(abspath $(GRADE_RELEASE_BUILD))/$(6)/icc_top/reports/route_check.rpt \
	  GRADE_REFERENCE=$(abspath $(5)) \
	  $$(call layout_session,$(2)/checks/release12/icc_top,$(GRADE_TOP_SCRIPTS)/mouth_release.tcl,$(2)/checks/release12/mouth.log)
	grep '^mouth:' $(2)/checks/release12/mouth.log

# Taps and supply grid against release 1.2's routed top of this revision
$(1)-top-taps-grid: $(2)/icc_top/final.stamp
	@mkdir -p $(2)/checks/taps_grid; \
	release=$(abspath $(GRADE_RELEASE_BUILD))/$(6)/icc_top/final.def; \
	test -s $$$$release || { echo "taps_grid: FAIL, $$$$release is missing"; exit 1; }; \
	for side in grade release; do \
	  def=$$$$(test $$$$side = grade && echo $(2)/icc_top/final.def || echo $$$$release); \
	  awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && /TAPCELL_ASAP7/' $$$$def \
	    | sed 's/  */ /g' | sort > $(2)/checks/taps_grid/$$$$side.taps; \
	  awk '/^SPECIALNETS/ { inside = 1 } /^END SPECIALNETS/ { inside = 0 } inside' $$$$def \
	    | sed 's/  */ /g' > $(2)/checks/taps_grid/$$$$side.grid; \
	done; \
	taps=$$$$(wc -l < $(2)/checks/taps_grid/grade.taps); \
	test $$$$taps -gt 0 || { echo "taps_grid: FAIL, no taps in $(2)/icc_top/final.def"; exit 1; }; \
	cmp -s $(2)/checks/taps_grid/grade.taps $(2)/checks/taps_grid/release.taps \
	  || { echo "taps_grid: FAIL, the taps differ from $$$$release"; exit 1; }; \
	cmp -s $(2)/checks/taps_grid/grade.grid $(2)/checks/taps_grid/release.grid \
	  || { echo "taps_grid: FAIL, the supply grid differs from $$$$release"; exit 1; }; \
	echo "taps_grid: $$$$taps taps and the supply grid equal release 1.2's in $$$$release"

# Scan shift of the routed top with the bank's routed netlist: every chain,
# the spare flops on them, and only the synchronizers and the register port's
# arming off them (GRADE_SCAN_OFF_CHAIN)
$(1)-top-scan: $(2)/icc_top/final.stamp
	$$(MAKE) --no-print-directory -f scripts/checks.mk BUILD_DIR=$(2) CHECK_DIR=$(2)/checks \
	  SCAN_OFF_CHAIN="$$(GRADE_SCAN_OFF_CHAIN)" scan-top

# Picture of the routed top without its supplies, for the run record
$(1)-top-record-picture: $(2)/icc_top/final.stamp
	PICTURE_DEF=$(2)/icc_top/final.def PICTURE_LEFS=$(GRADE_BANK_DIR)/icc_bank.lef \
	  PICTURE_PNG=runs/img/$(1)_top.png PICTURE_RESOLUTION=1.25 \
	  $$(call picture_session,$(GRADE_TOP_SCRIPTS)/picture.tcl,$(2)/icc_top/record_picture.log)

# Every check above, each run whatever the others give
$(1)-top-checks:
	@failed=""; \
	for step in drop-in macros vt-share flat-timing flat-clock flat-ports scan; do \
	  $$(MAKE) --no-print-directory $(1)-top-$$$$step || failed="$$$$failed $$$$step"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "$(1)-top-checks: failed:$$$$failed"; exit 1; fi; \
	echo "$(1)-top-checks: pass"
endef

# Build folder of release 1.2, whose routed tops the mouth figures compare with
GRADE_RELEASE_BUILD ?= build

# The bank's routed netlist and extracted parasitics for flat timing, from
# the bank's whole sign-off run
GRADE_BANK_NETLIST ?= $(SIGNOFF_OUT)/icc_bank_900/layout/final.v
GRADE_BANK_SPEF ?= $(SIGNOFF_OUT)/icc_bank_900/parasitics

# The base revision from build/grade900/src, the final from build/grade900f/src,
# both on the grade's bank in build/grade900/icc_bank
$(eval $(call grade_top_rules,grade900,build/grade900,icc_top_900,$(GRADE900_PATCHES),flow/grade900/released/icc_top.def,r12))
$(eval $(call grade_top_rules,grade900f,build/grade900f,icc_top_final_900,$(GRADE900F_PATCHES),flow/grade900/released/icc_top_final.def,r12f))

# The drop-in check must reject a layout with one pin moved by one unit.
GRADE_TOP_FIXTURE_DIR := build/grade900/checks/drop_in_fixture
.PHONY: grade900-top-drop-in-fixture
grade900-top-drop-in-fixture: build/grade900/icc_top/floorplan.stamp
	mkdir -p $(GRADE_TOP_FIXTURE_DIR)
	awk '/^    - dram_fill_data\[7\] /{ moving = 1 } moving && /PLACED|FIXED/ { $$4 = $$4 + 1; moving = 0 } { print }' \
	  build/grade900/icc_top/floorplan.def > $(GRADE_TOP_FIXTURE_DIR)/floorplan.def
	@if ( $(call drop_in,flow/grade900/released/icc_top.def,$(GRADE_TOP_FIXTURE_DIR)/floorplan.def,signal) ); then \
	  echo "drop-in-fixture: the moved pin was accepted"; exit 1; \
	else \
	  echo "drop-in-fixture: the moved pin was rejected, as it must be"; \
	fi
