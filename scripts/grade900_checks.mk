# 900 MHz grade: the project's own checks of both revisions
#
# Included from the Makefile after eco/grade900.mk.

GRADE900_RELEASED := flow/grade900/released
GRADE900_CHECK_DIR := build/checks/grade900

.PHONY: grade900-compare-macros grade900-compare-macros-fixture

# Banks and SRAMs of the grade against release 1.2, and the final's banks
# against the grade's base
grade900-compare-macros:
	python3 scripts/compare_macros.py --labels "1.2 release" grade \
	  --pair icc_bank $(GRADE900_RELEASED)/icc_bank.def $(GRADE900_DIR)/icc_bank/final.def \
	  --pair icc_top $(GRADE900_RELEASED)/icc_top.def $(GRADE900_DIR)/icc_top/final.def \
	  --pair icc_top $(GRADE900_RELEASED)/icc_top_final.def $(GRADE900F_DIR)/icc_top/final.def
	python3 scripts/compare_macros.py --labels "grade base" "grade final" \
	  --pair icc_top $(GRADE900_DIR)/icc_top/final.def $(GRADE900F_DIR)/icc_top/final.def

# The comparison must reject a reference with one bank moved by one site
grade900-compare-macros-fixture:
	rm -rf $(GRADE900_CHECK_DIR)/macros
	mkdir -p $(GRADE900_CHECK_DIR)/macros
	awk '$$1 == "-" && $$2 == "u_bank3" { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i+1) += 54; break } } { print }' \
	  $(GRADE900_RELEASED)/icc_top.def > $(GRADE900_CHECK_DIR)/macros/moved.def
	@if python3 scripts/compare_macros.py --labels "1.2 release" "moved copy" \
	  --pair icc_top $(GRADE900_RELEASED)/icc_top.def $(GRADE900_CHECK_DIR)/macros/moved.def \
	  > $(GRADE900_CHECK_DIR)/macros/compare.log; then \
	  cat $(GRADE900_CHECK_DIR)/macros/compare.log; \
	  echo "grade900-compare-macros-fixture: the moved bank was accepted"; exit 1; \
	else \
	  grep 'DIFF' $(GRADE900_CHECK_DIR)/macros/compare.log; \
	  echo "grade900-compare-macros-fixture: the moved bank was rejected, as it must be"; \
	fi

# Resets of the register port's access strobe and of the flops it loads, on
# the RTL of both revisions
GRADE900_STROBE_DIR := $(GRADE900_CHECK_DIR)/strobe_resets
STROBE_RESETS := python3 scripts/strobe_resets.py

.PHONY: grade900-strobe-resets grade900-strobe-resets-fixture
grade900-strobe-resets:
	@status=0; \
	$(STROBE_RESETS) --design designs/icc_top_900.json --work $(GRADE900_STROBE_DIR)/base || status=1; \
	$(STROBE_RESETS) --design designs/icc_top_final_900.json --work $(GRADE900_STROBE_DIR)/final || status=1; \
	exit $$status

# Release 1.2's register port is unmended: the check must fail there, naming
# the port's flops under rst_n and the register file's under reg_rst_n
STROBE_RESETS_EXPECTED := u_reg_port.state_q:rst_n u_reg_port.ack_core_q:rst_n u_reg_file.enable:reg_rst_n \
  u_reg_file.root_clear:reg_rst_n u_reg_file.dram_base:reg_rst_n u_reg_file.error_flag_q:reg_rst_n
grade900-strobe-resets-fixture: r12-src
	rm -rf $(GRADE900_STROBE_DIR)/r12
	mkdir -p $(GRADE900_STROBE_DIR)/r12
	@log=$(GRADE900_STROBE_DIR)/r12/check.log; \
	if $(STROBE_RESETS) --design designs/icc_top_12.json --work $(GRADE900_STROBE_DIR)/r12 > $$log; then \
	  cat $$log; echo "grade900-strobe-resets-fixture: release 1.2's register port passed"; exit 1; \
	fi; \
	cat $$log; \
	grep -q '^strobe_resets: FAIL: .* not cleared by every reset' $$log \
	  || { echo "grade900-strobe-resets-fixture: the check failed without judging the flops"; exit 1; }; \
	for pair in $(STROBE_RESETS_EXPECTED); do \
	  awk -v name=$${pair%:*} -v reset=$${pair#*:} '$$1 == name && / FAIL, not cleared by / { \
	    sub(/.* FAIL, not cleared by /, ""); for (i = 1; i <= NF; i++) if ($$i == reset) found = 1 } \
	    END { exit !found }' $$log \
	    || { echo "grade900-strobe-resets-fixture: $${pair%:*} is not failed under $${pair#*:}"; exit 1; }; \
	done; \
	echo "grade900-strobe-resets-fixture: release 1.2's register port failed, as it must"

# Floorplan and scan targets of the placed bank and both placed tops
# The grade's top settings start from the released ones, which hold the
# floorplan figures that the check reads.
.PHONY: grade900-check-floorplan grade900-equiv-bank grade900-early-bank grade900-early-top \
  grade900-early-top-final grade900-ci-flow
grade900-check-floorplan:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py --level icc_bank \
	  --def $(GRADE900_DIR)/icc_bank/place.def --netlist $(GRADE900_DIR)/icc_bank/icc_bank.v \
	  --setup flow/grade900/bank/setup.tcl
	for dir in $(GRADE900_DIR) $(GRADE900F_DIR); do \
	  FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py --level icc_top --def $$dir/icc_top/place.def \
	    --setup flow/top/setup.tcl --lef $(GRADE900_DIR)/icc_bank/icc_bank.lef || exit 1; \
	done

# Equivalence of the placed grade bank with its RTL
# The released checks' make file runs alone on the grade's folder, so that
# no released stage is asked to rebuild it.
grade900-equiv-bank:
	$(MAKE) --no-print-directory -f tools/tools.mk -f scripts/checks.mk BUILD_DIR=$(GRADE900_DIR) \
	  BANK_DIR=$(GRADE900_DIR)/icc_bank BANK_RTL="$(addprefix $(GRADE900_DIR)/src/,$(BANK_RTL))" equiv-bank

# Early sign-off of each level on its placed database
grade900-early-bank:
	signoff run signoff/icc_bank_900.toml -j $(SIGNOFF_CORES) --early $(GRADE900_DIR)/icc_bank/place.def \
	  --out $(SIGNOFF_OUT)/early_icc_bank_900

grade900-early-top:
	signoff run signoff/icc_top_900.toml -j $(SIGNOFF_CORES) --early $(GRADE900_DIR)/icc_top/place.def \
	  --out $(SIGNOFF_OUT)/early_icc_top_900

grade900-early-top-final:
	signoff run signoff/icc_top_final_900.toml -j $(SIGNOFF_CORES) --early $(GRADE900F_DIR)/icc_top/place.def \
	  --out $(SIGNOFF_OUT)/early_icc_top_final_900

# CI flow: the grade's bank to its views and both tops through placement,
# which stop on their own checks, then every check after them, each run
# whatever the others give
GRADE900_CI_BUILD := grade900-src grade900f-src grade900-bank grade900-top-place grade900f-top-place
GRADE900_CI_STEPS := grade900-check-floorplan grade900-bank-floorplan-fixture grade900-top-drop-in-fixture \
  grade900-compare-macros-fixture grade900-strobe-resets grade900-strobe-resets-fixture grade900-equiv-bank grade900-early-bank grade900-early-top grade900-early-top-final
grade900-ci-flow:
	@start=$$(date +%s); failed=""; \
	for step in $(GRADE900_CI_BUILD); do \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "grade900-ci-flow: $$step FAILED"; exit 1; }; \
	  echo "grade900-ci-flow: $$step took $$(( $$(date +%s) - begin )) s"; \
	done; \
	for step in $(GRADE900_CI_STEPS); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "grade900-ci-flow: $$step passed in $$(( $$(date +%s) - begin )) s"; \
	  else \
	    echo "grade900-ci-flow: $$step FAILED after $$(( $$(date +%s) - begin )) s"; failed="$$failed $$step"; \
	  fi; \
	done; \
	echo "grade900-ci-flow: $$(( $$(date +%s) - start )) s in all"; \
	if [ -n "$$failed" ]; then echo "grade900-ci-flow: failed:$$failed"; exit 1; fi; \
	echo "grade900-ci-flow: pass"
