# 900 MHz study of the routed release 1.2 databases
#
# The release's databases and sign-off runs come from make signoff, in
# build/ by default. Another folder that holds them can be given as
# STUDY_RELEASE_BUILD=/path.

STUDY_RELEASE_BUILD ?= build
STUDY900_DIR := build/study900/routed
STUDY900_THREADS := 2
STUDY900_PERIOD := 1111
STUDY900_BANK_RUN = $(STUDY_RELEASE_BUILD)/signoff/icc_bank_11
STUDY900_BANK_VIEWS = $(STUDY_RELEASE_BUILD)/r11/icc_bank
STUDY900_BANK_DEF = $(STUDY_RELEASE_BUILD)/r11/icc_bank/final.def
STUDY900_BASE_RUN = $(STUDY_RELEASE_BUILD)/signoff/icc_top_12
STUDY900_BASE_DIR = $(STUDY_RELEASE_BUILD)/r12/icc_top
STUDY900_FINAL_RUN = $(STUDY_RELEASE_BUILD)/signoff/icc_top_final_12
STUDY900_FINAL_DIR = $(STUDY_RELEASE_BUILD)/r12f/icc_top
STUDY900_SCRIPTS := scripts/study900_time.tcl scripts/study900_endpoints.tcl scripts/study900_classes.py

# Release 1.2's own figures that the controls at 1.25 ns must give, in ps:
# the flat base from the release run record (setup slow, hold fast) and the
# bank alone from its sign-off run's report.
STUDY900_FLAT_CONTROL := 55.4 1.4

# Sessions: name, level, corner, SDC under constraints/, top (BASE or FINAL)
# and timer (the layout tool, or OpenSTA for figures alone)
# The port budgets count from the register nearest the mean clock arrival,
# which each timer picks in its own way and over every corner it holds. The
# two-corner control therefore repeats the released flat check, and the
# OpenSTA controls show the bank as sign-off's timer family sees it.
STUDY900_SESSIONS := \
  bank_slow:bank:slow:study900/icc_bank.sdc \
  bank_fast:bank:fast:study900/icc_bank.sdc \
  top_slow:top:slow:study900/icc_top.sdc:BASE \
  top_fast:top:fast:study900/icc_top.sdc:BASE \
  final_slow:top:slow:study900/icc_top.sdc:FINAL \
  final_fast:top:fast:study900/icc_top.sdc:FINAL \
  flat_slow:flat:slow:study900/icc_top.sdc:BASE \
  flat_fast:flat:fast:study900/icc_top.sdc:BASE \
  flat_final_slow:flat:slow:study900/icc_top.sdc:FINAL \
  flat_final_fast:flat:fast:study900/icc_top.sdc:FINAL \
  control_bank_slow:bank:slow:icc_bank.sdc \
  control_bank_fast:bank:fast:icc_bank.sdc \
  control_flat_slow:flat:slow:icc_top.sdc:BASE \
  control_flat_fast:flat:fast:icc_top.sdc:BASE \
  control_flat:flat:slow+fast:icc_top.sdc:BASE \
  control_bank_slow_sta:bank:slow:icc_bank.sdc:-:sta \
  control_bank_fast_sta:bank:fast:icc_bank.sdc:-:sta
study900_field = $(word $(2),$(subst :, ,$(1)))
STUDY900_NAMES := $(foreach session,$(STUDY900_SESSIONS),$(call study900_field,$(session),1))

.PHONY: study900-routed study900-sessions study900-control study900-pictures study900-usage \
  study900-classes-fixture study900-sdc-check study900-sdc-fixture

study900-routed: study900-sdc-check study900-sessions study900-pictures study900-usage study900-control

# One timing session and its classes: $(call study900_session,SESSION)
# The classifier runs on every one-corner session, whatever its slack.
define study900_session
study900-sessions: $(STUDY900_DIR)/$(call study900_field,$(1),1)/result.txt
$(STUDY900_DIR)/$(call study900_field,$(1),1)/result.txt: $(STUDY900_SCRIPTS) \
    constraints/$(call study900_field,$(1),4) | study900-sdc-check
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "study900: session $(call study900_field,$(1),1)"
	@STUDY_LEVEL=$(call study900_field,$(1),2) STUDY_CORNER=$(call study900_field,$(1),3) \
	  STUDY_SDC=constraints/$(call study900_field,$(1),4) STUDY_OUT_DIR=$$(abspath $$(@D)) \
	  BANK_NETLIST=$$(STUDY900_BANK_RUN)/layout/final.v \
	  BANK_SPEF_SLOW=$$(STUDY900_BANK_RUN)/parasitics/SS.spef BANK_SPEF_FAST=$$(STUDY900_BANK_RUN)/parasitics/FF.spef \
	  BANK_LIB_SLOW=$$(STUDY900_BANK_VIEWS)/icc_bank_slow.lib BANK_LIB_FAST=$$(STUDY900_BANK_VIEWS)/icc_bank_fast.lib \
	  TOP_NETLIST=$$(STUDY900_$(call study900_field,$(1),5)_RUN)/layout/final.v \
	  TOP_SPEF_SLOW=$$(STUDY900_$(call study900_field,$(1),5)_RUN)/parasitics/SS.spef \
	  TOP_SPEF_FAST=$$(STUDY900_$(call study900_field,$(1),5)_RUN)/parasitics/FF.spef \
	  FLOW_HOME=$$(FLOW_HOME) THREADS=$$(STUDY900_THREADS) \
	  $(if $(call study900_field,$(1),6),STUDY_FIGURES_ONLY=1) /usr/bin/time -f "%e %M" -o $$(@D)/usage.txt \
	  $(if $(call study900_field,$(1),6),sta -no_splash,$$(PNR_TOOL)) -threads $$(STUDY900_THREADS) -no_init -exit \
	  scripts/study900_time.tcl > $$(@D)/session.log 2>&1 \
	  || { tail -20 $$(@D)/session.log; echo "study900: session $(call study900_field,$(1),1) FAILED"; exit 1; }
	@grep '^study900:' $$(@D)/session.log
ifeq ($(findstring +,$(call study900_field,$(1),3))$(call study900_field,$(1),6),)
	@$$(PYTHON) scripts/study900_classes.py --level $(call study900_field,$(1),2) --dir $$(@D) \
	  --bank-def $$(STUDY900_BANK_DEF) \
	  $(if $(call study900_field,$(1),5),--top-def $$(STUDY900_$(call study900_field,$(1),5)_DIR)/final.def \
	  --spares $$(STUDY900_$(call study900_field,$(1),5)_DIR)/eco_spares.record) \
	  --json $$(@D)/classes.json > $$(@D)/classes.log 2>&1 \
	  || { cat $$(@D)/classes.log; exit 1; }
	@mv $$(@D)/classes.log $$@
	@grep -v '^    ' $$@
else
	@grep '^study900:' $$(@D)/session.log > $$@
endif
endef
$(foreach session,$(STUDY900_SESSIONS),$(eval $(call study900_session,$(session))))

# Controls at 1.25 ns against the release's figures
study900-control: study900-sessions
	$(PYTHON) scripts/study900_control.py --dir $(STUDY900_DIR) \
	  --bank-report $(STUDY900_BANK_RUN)/report.json --flat $(STUDY900_FLAT_CONTROL)

# Pictures of the five worst paths of each class
STUDY900_IMAGES := runs/img
study900-pictures: study900-sessions
	$(PYTHON) scripts/study900_picture.py --def $(STUDY900_BANK_DEF) \
	  --classes $(STUDY900_DIR)/bank_slow/classes.json $(STUDY900_DIR)/bank_fast/classes.json \
	  --title "icc_bank, release 1.1 routed, at 1.111 ns" --png $(STUDY900_IMAGES)/study900_routed_bank.png
	$(PYTHON) scripts/study900_picture.py --def $(STUDY900_BASE_DIR)/final.def --bank-def $(STUDY900_BANK_DEF) \
	  --classes $(STUDY900_DIR)/top_slow/classes.json $(STUDY900_DIR)/top_fast/classes.json \
	  --title "icc_top base, release 1.2 routed, at 1.111 ns" --png $(STUDY900_IMAGES)/study900_routed_top.png

# Run time and peak memory of every session
study900-usage: study900-sessions
	@printf "%-18s %8s %8s\n" session seconds "peak MB"
	@for name in $(STUDY900_NAMES); do \
	  read seconds kilobytes < $(STUDY900_DIR)/$$name/usage.txt; \
	  printf "%-18s %8s %8d\n" $$name $$seconds $$((kilobytes / 1024)); \
	done | tee $(STUDY900_DIR)/usage.txt

# The classifier must reject a path from an instance that no class knows
STUDY900_FIXTURE_DIR := build/study900/fixture
study900-classes-fixture: $(STUDY900_DIR)/bank_slow/result.txt
	rm -rf $(STUDY900_FIXTURE_DIR) && mkdir -p $(STUDY900_FIXTURE_DIR)
	cp $(STUDY900_DIR)/bank_slow/endpoints.tsv $(STUDY900_DIR)/bank_slow/paths_*.rpt $(STUDY900_FIXTURE_DIR)
	sed -i '0,/\/CLK (/s/ [^ ]*\/CLK (/ u_stray.held_q\/CLK (/' $(STUDY900_FIXTURE_DIR)/paths_setup.rpt
	@if $(PYTHON) scripts/study900_classes.py --level bank --dir $(STUDY900_FIXTURE_DIR) \
	  > $(STUDY900_FIXTURE_DIR)/classes.log 2>&1; then \
	  cat $(STUDY900_FIXTURE_DIR)/classes.log; echo "study900-classes-fixture: the stray instance was classified"; exit 1; \
	elif grep -q '^study900_classes: matches no class: setup path u_stray.held_q' $(STUDY900_FIXTURE_DIR)/classes.log; then \
	  grep '^study900_classes:' $(STUDY900_FIXTURE_DIR)/classes.log; \
	  echo "study900-classes-fixture: the stray instance was rejected, as it must be"; \
	else \
	  cat $(STUDY900_FIXTURE_DIR)/classes.log; echo "study900-classes-fixture: the run failed for another reason"; exit 1; \
	fi

# The study's SDCs may differ from the released ones in their header and
# period alone
study900-sdc-check:
	@for level in icc_bank icc_top; do \
	  $(PYTHON) scripts/study900_sdc_check.py constraints/$$level.sdc constraints/study900/$$level.sdc \
	    --period $(STUDY900_PERIOD) || exit 1; \
	done

study900-sdc-fixture:
	@mkdir -p $(STUDY900_FIXTURE_DIR)
	sed 's/set_clock_uncertainty -setup 40/set_clock_uncertainty -setup 30/' constraints/study900/icc_top.sdc \
	  > $(STUDY900_FIXTURE_DIR)/icc_top.sdc
	@if $(PYTHON) scripts/study900_sdc_check.py constraints/icc_top.sdc $(STUDY900_FIXTURE_DIR)/icc_top.sdc \
	  --period $(STUDY900_PERIOD) > $(STUDY900_FIXTURE_DIR)/sdc.log 2>&1; then \
	  cat $(STUDY900_FIXTURE_DIR)/sdc.log; echo "study900-sdc-fixture: the changed uncertainty was accepted"; exit 1; \
	elif grep -q '^study900_sdc_check: +.*-setup 30' $(STUDY900_FIXTURE_DIR)/sdc.log; then \
	  cat $(STUDY900_FIXTURE_DIR)/sdc.log; echo "study900-sdc-fixture: the changed uncertainty was rejected, as it must be"; \
	else \
	  cat $(STUDY900_FIXTURE_DIR)/sdc.log; echo "study900-sdc-fixture: the check failed for another reason"; exit 1; \
	fi
