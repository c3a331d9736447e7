# Tool commands for the flow

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Versions enter every stage's hash, so a new tool release redoes the stages.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1)

# Synthesis: $(call synthesize,TOP,SDC,NETLIST,REPORT_DIR,BLACKBOXES,SOURCES)
synthesize = TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOOL) tools/synth.tcl \
  $(1) $(2) $(3) $(4) $(5) -- $(6) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# Hooks, the router's own steps, which the layout scripts source by name
# They enter the hash of every layout stage through FLOW_LIBRARY.
LAYOUT_HOOK_DIR := tools/hooks
LAYOUT_HOOK_FILES := $(sort $(wildcard $(LAYOUT_HOOK_DIR)/*.tcl))

# Place-and-route session: $(call layout_session,LEVEL_DIR,SCRIPT,LOG)
layout_session = LEVEL_DIR=$(abspath $(1)) LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOK_DIR)) FLOW_HOME=$(FLOW_HOME) \
  $(PNR_TOOL) -threads $(THREADS) -no_init -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# Equivalence: $(call prove_equal,JOB)
prove_equal = $(EQUIV_TOOL) --config $(1)
