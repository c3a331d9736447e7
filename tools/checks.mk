# Tool commands for the project's own checks

CHECK_THREADS ?= 4
SIM_TOOL := poppy

# Netlist of a layout database: $(call write_netlist,DATABASE,NETLIST,LOG)
write_netlist = DATABASE=$(1) NETLIST=$(2) $(PNR_TOOL) -threads $(CHECK_THREADS) -no_init -exit \
  scripts/write_netlist.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# Fault case on a placed level: $(call fault_case,LEVEL_DIR,SCRIPT,FAULT_DIR,LOG)
fault_case = LEVEL_DIR=$(abspath $(1)) FAULT_DIR=$(abspath $(3)) FLOW_HOME=$(FLOW_HOME) \
  $(PNR_TOOL) -threads $(CHECK_THREADS) -no_init -exit $(2) > $(4) 2>&1

# Scan shift simulation of a prepared folder, from X and without delays:
# $(call shift_simulate,DIR,LOG)
shift_simulate = (cd $(1) && $(SIM_TOOL) sim -f files.f --top scan_shift_tb -nospecify \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache cache > $(2) 2>&1)

# Four-state reset check of a prepared folder, from X and without delays:
# $(call xreset_simulate,DIR,LOG)
xreset_simulate = (cd $(1) && $(SIM_TOOL) sim -f files.f --top icc_xreset_tb -nospecify \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache cache +period_ns=1.25 +netlist > $(2) 2>&1)

# Flat timing, with its inputs in the environment
flat_time = FLOW_HOME=$(FLOW_HOME) THREADS=$(CHECK_THREADS) \
  $(PNR_TOOL) -threads $(CHECK_THREADS) -no_init -exit scripts/flat_timing.tcl

# Flat clock insertion and skew, with its inputs in the environment
flat_clock = FLOW_HOME=$(FLOW_HOME) THREADS=$(CHECK_THREADS) \
  $(PNR_TOOL) -threads $(CHECK_THREADS) -no_init -exit scripts/flat_clock.tcl
