# Protocol models

MODEL_DIR   ?= model
MODEL_BUILD ?= build/model
MODEL_CFLAGS = -O2 -mcx16
MODEL_THREADS = 4
MODEL_TIMEOUT = 300

MODEL_TARGETS = model-walk model-bank model-concurrent model-concurrent-one-register

.PHONY: model $(MODEL_TARGETS)

model: $(MODEL_TARGETS)

# build and run one model; a timeout, an error or a missing tool fails
$(MODEL_TARGETS): model-%:
	@mkdir -p $(MODEL_BUILD)
	@case $* in \
	  walk) name=walk_protocol; source=$(MODEL_DIR)/walk_protocol.m ;; \
	  bank) name=bank_pipeline; source=$(MODEL_DIR)/bank_pipeline.m ;; \
	  concurrent) name=walk_concurrent; source=$(MODEL_DIR)/walk_concurrent.m ;; \
	  concurrent-one-register) name=walk_concurrent_one_register; \
	    source=$(MODEL_BUILD)/$$name.m; \
	    sed 's/^  PARENT_REGS: 2;/  PARENT_REGS: 1;/' $(MODEL_DIR)/walk_concurrent.m > $$source; \
	    grep -q '^  PARENT_REGS: 1;' $$source || { echo "model: no constant PARENT_REGS"; exit 1; } ;; \
	esac; \
	echo "model: generating $$name"; \
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	  $$source -o $(MODEL_BUILD)/$$name.c || exit 1; \
	echo "model: compiling $$name"; \
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	echo "model: checking $$name (at most $(MODEL_TIMEOUT) s)"; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	status=$$?; \
	grep -v 'states explored in' $(MODEL_BUILD)/$$name.log | tail -n 12; \
	if [ $$status -ne 0 ]; then echo "model: $$name FAILED (exit $$status)"; exit 1; fi; \
	grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model: $$name FAILED"; exit 1; }; \
	echo "model: $$name passed"

# Flawed variants: each constant set to false must make its model fail with a
# trace, and a missed cover point alone does not count
MODEL_VARIANTS = \
  bank_pipeline:LINE_COUNTS_DIRTY bank_pipeline:WB_BYPASS bank_pipeline:CLAIM_CHECK \
  bank_pipeline:TAG_FORWARD bank_pipeline:SIDE_TAKES_YOUNGER \
  bank_pipeline:ENTRY_HELD_TO_COMPARE \
  walk_protocol:REMAC_SKIPS_FAILED walk_protocol:EVICT_ENDS_AT_RESULT \
  walk_concurrent:EVICT_ENDS_AT_RESULT walk_concurrent:REMAC_WAITS_FOR_FETCHES \
  walk_concurrent:VERIFY_WITH_RECORD

.PHONY: model-variants

model-variants:
	@mkdir -p $(MODEL_BUILD)/variants
	@missed=""; \
	for v in $(MODEL_VARIANTS); do \
	  name=$${v%%:*}; const=$${v##*:}; base=$(MODEL_BUILD)/variants/$$name.$$const; \
	  echo "model: variant $$name with $$const = false"; \
	  sed "s/^\(  $$const:\) true;/\1 false;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "^  $$const: false;" $$base.m || { echo "model: no constant $$const"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering $$base.m -o $$base.c > /dev/null || exit 1; \
	  $(CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace for the error' $$base.log; then \
	    grep -v 'states explored in' $$base.log | grep -A2 'error trace for the error' | sed -n 3p; \
	  else echo "model: variant $$const was not seen to fail (exit $$status)"; missed="$$missed $$name:$$const"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "model: variants not seen to fail:$$missed"; exit 1; fi; \
	echo "model: every variant failed as expected"
