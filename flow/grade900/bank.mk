# 900 MHz grade: bank layout from synthesis to GDS and timing views
#
# Run from the repository root after make grade900-src: make grade900-bank
# A stage is redone when the hash of its inputs differs from its stamp.
# Included after eco/grade900.mk, which names the grade's source folder.

G900_BANK_DIR := $(GRADE900_DIR)/icc_bank
G900_BANK_FLOW := flow/grade900/bank
G900_BANK_SDC := constraints/grade900/icc_bank.sdc
G900_BANK_REFERENCE := flow/grade900/released/icc_bank.def
G900_BANK_RTL = $(sort $(wildcard $(GRADE900_DIR)/src/rtl/common/*.sv)) \
  $(sort $(wildcard $(GRADE900_DIR)/src/rtl/bank/*.sv))
G900_BANK_SETUP := $(FLOW_LIBRARY) $(G900_BANK_FLOW)/setup.tcl

G900_BANK_SYNTH_HASH = $(call hash,$(G900_BANK_RTL) $(G900_BANK_SDC) tools/synth.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS))
G900_BANK_FLOORPLAN_HASH = $(call hash,$(G900_BANK_SETUP) $(G900_BANK_FLOW)/floorplan.tcl $(G900_BANK_REFERENCE),$(G900_BANK_SYNTH_HASH))
G900_BANK_PDN_HASH = $(call hash,$(G900_BANK_FLOW)/pdn.tcl,$(G900_BANK_FLOORPLAN_HASH))
G900_BANK_PLACE_HASH = $(call hash,$(G900_BANK_FLOW)/place.tcl,$(G900_BANK_PDN_HASH))
G900_BANK_SPARES_HASH = $(call hash,$(G900_BANK_FLOW)/spares.tcl flow/spares.tcl,$(G900_BANK_PLACE_HASH))
G900_BANK_CTS_HASH = $(call hash,$(G900_BANK_FLOW)/cts.tcl,$(G900_BANK_SPARES_HASH))
G900_BANK_ROUTE_HASH = $(call hash,$(G900_BANK_FLOW)/route.tcl,$(G900_BANK_CTS_HASH))
G900_BANK_FINAL_HASH = $(call hash,$(G900_BANK_FLOW)/final.tcl,$(G900_BANK_ROUTE_HASH))
G900_BANK_GDS_HASH = $(call hash,flow/gds_merge.py,$(G900_BANK_FINAL_HASH))
G900_BANK_VIEWS_HASH = $(call hash,$(G900_BANK_FLOW)/views.tcl $(G900_BANK_SDC),$(G900_BANK_FINAL_HASH))
G900_BANK_PICTURE_HASH = $(call hash,flow/picture.tcl,$(G900_BANK_FINAL_HASH))

.PHONY: grade900-bank grade900-bank-synth grade900-bank-floorplan grade900-bank-pdn grade900-bank-place \
  grade900-bank-spares grade900-bank-cts grade900-bank-route grade900-bank-final grade900-bank-gds \
  grade900-bank-views grade900-bank-picture

grade900-bank: grade900-bank-gds grade900-bank-views grade900-bank-picture

grade900-bank-synth: $(G900_BANK_DIR)/synth.stamp
grade900-bank-floorplan: $(G900_BANK_DIR)/floorplan.stamp
grade900-bank-pdn: $(G900_BANK_DIR)/pdn.stamp
grade900-bank-place: $(G900_BANK_DIR)/place.stamp
grade900-bank-spares: $(G900_BANK_DIR)/spares.stamp
grade900-bank-cts: $(G900_BANK_DIR)/cts.stamp
grade900-bank-route: $(G900_BANK_DIR)/route.stamp
grade900-bank-final: $(G900_BANK_DIR)/final.stamp
grade900-bank-gds: $(G900_BANK_DIR)/gds.stamp
grade900-bank-views: $(G900_BANK_DIR)/views.stamp
grade900-bank-picture: $(G900_BANK_DIR)/picture.stamp

# Synthesis of the grade's sources
# The sources are a copy that make grade900-src writes, so a missing copy
# stops the stage rather than hashing nothing.
$(G900_BANK_DIR)/synth.stamp: $(call stale,$(G900_BANK_DIR)/synth.stamp,$(G900_BANK_SYNTH_HASH))
	@test -f $(GRADE900_DIR)/src/rtl/bank/icc_bank.sv \
	  || { echo "grade900-bank-synth: no sources in $(GRADE900_DIR)/src, run make grade900-src first"; exit 1; }
	mkdir -p $(G900_BANK_DIR)/synth
	$(call synthesize,icc_bank,$(G900_BANK_SDC),$(G900_BANK_DIR)/icc_bank.v,$(G900_BANK_DIR)/synth,,$(G900_BANK_RTL))
	grep -i 'slack\|tns' $(G900_BANK_DIR)/synth/wns.rpt
	echo $(G900_BANK_SYNTH_HASH) > $@

# Bank layout on release 1.2's floorplan
$(G900_BANK_DIR)/floorplan.stamp: $(call stale,$(G900_BANK_DIR)/floorplan.stamp,$(G900_BANK_FLOORPLAN_HASH)) | $(G900_BANK_DIR)/synth.stamp
	FLOORPLAN_REFERENCE=$(abspath $(G900_BANK_REFERENCE)) \
	  $(call layout_session,$(G900_BANK_DIR),$(G900_BANK_FLOW)/floorplan.tcl,$(G900_BANK_DIR)/floorplan.log)
	grep '^floorplan:\|^scan:' $(G900_BANK_DIR)/floorplan.log
	echo $(G900_BANK_FLOORPLAN_HASH) > $@

# The floorplan must stop when its layout differs from the reference: the
# fixture compares it with a copy whose first FILL data pin lies one track
# east.
G900_BANK_FIXTURE_DIR := $(G900_BANK_DIR)/floorplan_fixture
.PHONY: grade900-bank-floorplan-fixture
grade900-bank-floorplan-fixture: $(G900_BANK_DIR)/synth.stamp
	rm -rf $(G900_BANK_FIXTURE_DIR)
	mkdir -p $(G900_BANK_FIXTURE_DIR)
	cp $(G900_BANK_DIR)/icc_bank.v $(G900_BANK_FIXTURE_DIR)/
	awk '/^    - fill_data\[0\] / { moving = 1 } moving && /PLACED|FIXED/ { $$4 += 48; moving = 0 } { print }' \
	  $(G900_BANK_REFERENCE) > $(G900_BANK_FIXTURE_DIR)/moved_pin.def
	@if (FLOORPLAN_REFERENCE=$(abspath $(G900_BANK_REFERENCE)) FLOORPLAN_COMPARE=$(abspath $(G900_BANK_FIXTURE_DIR))/moved_pin.def \
	  $(call layout_session,$(G900_BANK_FIXTURE_DIR),$(G900_BANK_FLOW)/floorplan.tcl,$(G900_BANK_FIXTURE_DIR)/floorplan.log)) \
	  > /dev/null; then \
	  echo "grade900-bank-floorplan-fixture: the moved pin was accepted"; exit 1; \
	elif grep -q 'floorplan: 1 sections differ' $(G900_BANK_FIXTURE_DIR)/floorplan.log; then \
	  grep -o 'floorplan: 1 sections differ.*' $(G900_BANK_FIXTURE_DIR)/floorplan.log; \
	  echo "grade900-bank-floorplan-fixture: the moved pin was rejected, as it must be"; \
	else \
	  tail -5 $(G900_BANK_FIXTURE_DIR)/floorplan.log; \
	  echo "grade900-bank-floorplan-fixture: the session failed for another reason"; exit 1; \
	fi

$(G900_BANK_DIR)/pdn.stamp: $(call stale,$(G900_BANK_DIR)/pdn.stamp,$(G900_BANK_PDN_HASH)) | $(G900_BANK_DIR)/floorplan.stamp
	$(call layout_session,$(G900_BANK_DIR),$(G900_BANK_FLOW)/pdn.tcl,$(G900_BANK_DIR)/pdn.log)
	echo $(G900_BANK_PDN_HASH) > $@

$(G900_BANK_DIR)/place.stamp: $(call stale,$(G900_BANK_DIR)/place.stamp,$(G900_BANK_PLACE_HASH)) | $(G900_BANK_DIR)/pdn.stamp
	$(call layout_session,$(G900_BANK_DIR),$(G900_BANK_FLOW)/place.tcl,$(G900_BANK_DIR)/place.log)
	grep '^place' $(G900_BANK_DIR)/place.log
	echo $(G900_BANK_PLACE_HASH) > $@

# Spare groups after placement, each flop stitched into a chain
$(G900_BANK_DIR)/spares.stamp: $(call stale,$(G900_BANK_DIR)/spares.stamp,$(G900_BANK_SPARES_HASH)) | $(G900_BANK_DIR)/place.stamp
	$(call layout_session,$(G900_BANK_DIR),$(G900_BANK_FLOW)/spares.tcl,$(G900_BANK_DIR)/spares.log)
	grep '^spares' $(G900_BANK_DIR)/spares.log
	echo $(G900_BANK_SPARES_HASH) > $@

$(G900_BANK_DIR)/cts.stamp: $(call stale,$(G900_BANK_DIR)/cts.stamp,$(G900_BANK_CTS_HASH)) | $(G900_BANK_DIR)/spares.stamp
	$(call layout_session,$(G900_BANK_DIR),$(G900_BANK_FLOW)/cts.tcl,$(G900_BANK_DIR)/cts.log)
	grep '^cts' $(G900_BANK_DIR)/cts.log
	echo $(G900_BANK_CTS_HASH) > $@

# Clock insertion and skew, bank pin to every register and SRAM (slow corner)
# The limits are the released bank's own figures on its clock-tree database
# (218.4 ps of insertion, 14.4 ps of skew), inside the bank's share of 250 ps
# and 40 ps.
G900_BANK_CLOCK_LIMITS := 218.4 14.4
.PHONY: grade900-bank-clock-report
grade900-bank-clock-report: $(G900_BANK_DIR)/cts.stamp
	CLOCK_SETUP=$(G900_BANK_FLOW)/setup.tcl CLOCK_STAGE=cts CLOCK_LIMITS="$(G900_BANK_CLOCK_LIMITS)" \
	  $(call layout_session,$(G900_BANK_DIR),scripts/clock_report.tcl,$(G900_BANK_DIR)/clock_report.log)
	grep '^clock_report:' $(G900_BANK_DIR)/clock_report.log

$(G900_BANK_DIR)/route.stamp: $(call stale,$(G900_BANK_DIR)/route.stamp,$(G900_BANK_ROUTE_HASH)) | $(G900_BANK_DIR)/cts.stamp
	$(call layout_session,$(G900_BANK_DIR),$(G900_BANK_FLOW)/route.tcl,$(G900_BANK_DIR)/route.log)
	grep '^groute\|^grepair\|^route' $(G900_BANK_DIR)/route.log
	echo $(G900_BANK_ROUTE_HASH) > $@

$(G900_BANK_DIR)/final.stamp: $(call stale,$(G900_BANK_DIR)/final.stamp,$(G900_BANK_FINAL_HASH)) | $(G900_BANK_DIR)/route.stamp
	$(call layout_session,$(G900_BANK_DIR),$(G900_BANK_FLOW)/final.tcl,$(G900_BANK_DIR)/final.log)
	grep '^final' $(G900_BANK_DIR)/final.log
	echo $(G900_BANK_FINAL_HASH) > $@

# GDS from the final DEF and the kit's cell layouts; the SRAMs have none.
$(G900_BANK_DIR)/gds.stamp: $(call stale,$(G900_BANK_DIR)/gds.stamp,$(G900_BANK_GDS_HASH)) | $(G900_BANK_DIR)/final.stamp
	$(PYTHON) flow/gds_merge.py --def $(G900_BANK_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $(G900_BANK_DIR)/final.gds > $(G900_BANK_DIR)/gds.log 2>&1 || { tail -20 $(G900_BANK_DIR)/gds.log; exit 1; }
	tail -3 $(G900_BANK_DIR)/gds.log
	echo $(G900_BANK_GDS_HASH) > $@

# Timing views, one session a corner, from constraints without driving cells
$(G900_BANK_DIR)/views.stamp: $(call stale,$(G900_BANK_DIR)/views.stamp,$(G900_BANK_VIEWS_HASH)) | $(G900_BANK_DIR)/final.stamp
	grep -v '^set_driving_cell' $(G900_BANK_SDC) > $(G900_BANK_DIR)/icc_bank_views.sdc
	for corner in slow typical fast; do \
	  LIBERTY_CORNERS=$$corner $(call layout_session,$(G900_BANK_DIR),$(G900_BANK_FLOW)/views.tcl,$(G900_BANK_DIR)/views_$$corner.log); \
	  grep '^views:' $(G900_BANK_DIR)/views_$$corner.log; \
	done
	echo $(G900_BANK_VIEWS_HASH) > $@

# Picture of the final layout, in a session held to the flow's threads
$(G900_BANK_DIR)/picture.stamp: $(call stale,$(G900_BANK_DIR)/picture.stamp,$(G900_BANK_PICTURE_HASH)) | $(G900_BANK_DIR)/final.stamp
	PICTURE_DEF=$(G900_BANK_DIR)/final.def PICTURE_LEFS= PICTURE_PNG=$(G900_BANK_DIR)/final.png PICTURE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -threads $(THREADS) -no_init -exit flow/picture.tcl \
	  > $(G900_BANK_DIR)/picture.log 2>&1 || { tail -20 $(G900_BANK_DIR)/picture.log; exit 1; }
	echo $(G900_BANK_PICTURE_HASH) > $@

# Own checks of the routed bank: scan shift, SLVT share and utilization
# Every check runs whatever the others give, and the target fails at the end
# if any failed. The reset synchronizer's two stages are the only flops that
# may stay off the chains, so a spare flop left off them fails the shift.
G900_CHECK_DIR := $(GRADE900_DIR)/checks
G900_SCAN_DIR := $(G900_CHECK_DIR)/scan_icc_bank
G900_SCAN_BROKEN_DIR := $(G900_CHECK_DIR)/scan_broken
G900_BANK_OFF_CHAIN := 'u_reset_sync.stage*'
G900_BANK_CHECKS := grade900-bank-scan grade900-bank-scan-fixture grade900-bank-vt-share grade900-bank-utilization
.PHONY: grade900-bank-checks $(G900_BANK_CHECKS)

grade900-bank-checks:
	@failed=""; \
	for step in $(G900_BANK_CHECKS); do \
	  echo "grade900-bank-checks: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade900-bank-checks: failed:$$failed"; exit 1; fi; \
	echo "grade900-bank-checks: pass"

grade900-bank-scan: $(G900_BANK_DIR)/final.stamp
	rm -rf $(G900_SCAN_DIR)
	mkdir -p $(G900_SCAN_DIR)
	$(call write_netlist,$(G900_BANK_DIR)/final.odb,$(G900_SCAN_DIR)/icc_bank.v,$(G900_SCAN_DIR)/netlist.log)
	python3 scripts/scan_shift.py prepare --top icc_bank --chains 2 --netlist $(G900_SCAN_DIR)/icc_bank.v \
	  $(SCAN_MODELS) $(addprefix --off-chain ,$(G900_BANK_OFF_CHAIN)) --out $(G900_SCAN_DIR)
	$(call shift_simulate,$(G900_SCAN_DIR),simulation.log) || { tail -20 $(G900_SCAN_DIR)/simulation.log; exit 1; }
	python3 scripts/scan_shift.py judge --out $(G900_SCAN_DIR)

# The shift must reject the bank with one chain cut at one flop.
grade900-bank-scan-fixture: $(G900_BANK_DIR)/final.stamp
	rm -rf $(G900_SCAN_BROKEN_DIR)
	mkdir -p $(G900_SCAN_BROKEN_DIR)
	$(call write_netlist,$(G900_BANK_DIR)/final.odb,$(G900_SCAN_BROKEN_DIR)/intact.v,$(G900_SCAN_BROKEN_DIR)/netlist.log)
	python3 scripts/scan_shift.py break $(G900_SCAN_BROKEN_DIR)/intact.v $(G900_SCAN_BROKEN_DIR)/icc_bank.v
	python3 scripts/scan_shift.py prepare --top icc_bank --chains 2 --netlist $(G900_SCAN_BROKEN_DIR)/icc_bank.v \
	  $(SCAN_MODELS) --out $(G900_SCAN_BROKEN_DIR)
	$(call shift_simulate,$(G900_SCAN_BROKEN_DIR),simulation.log) || { tail -20 $(G900_SCAN_BROKEN_DIR)/simulation.log; exit 1; }
	@python3 scripts/scan_shift.py judge --out $(G900_SCAN_BROKEN_DIR) > $(G900_SCAN_BROKEN_DIR)/judge.log; \
	status=$$?; cat $(G900_SCAN_BROKEN_DIR)/judge.log; \
	if [ $$status -eq 1 ] && grep -q '^scan_shift: FAIL, chain' $(G900_SCAN_BROKEN_DIR)/judge.log; then \
	  echo "grade900-bank-scan-fixture: the broken chain was rejected, as it must be"; \
	else \
	  echo "grade900-bank-scan-fixture: the broken chain was not rejected"; exit 1; \
	fi

grade900-bank-vt-share: $(G900_BANK_DIR)/final.stamp
	python3 scripts/vt_share.py --level icc_bank --def $(G900_BANK_DIR)/final.def

grade900-bank-utilization: $(G900_BANK_DIR)/final.stamp
	python3 scripts/utilization.py --level icc_bank --def $(G900_BANK_DIR)/final.def
