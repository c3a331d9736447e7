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
