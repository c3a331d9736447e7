{
  "top": "icc_top",
  "files": [
    "build/r12/src/rtl/common/icc_clock_gate.sv",
    "build/r12/src/rtl/common/icc_reset_sync.sv",
    "build/r12/src/rtl/common/icc_sram_data.sv",
    "build/r12/src/rtl/common/icc_sram_tag.sv",
    "build/r12/src/rtl/common/icc_sync2.sv",
    "build/r12/src/rtl/bank/icc_bank.sv",
    "build/r12/src/rtl/bank/icc_bank_entry.sv",
    "build/r12/src/rtl/bank/icc_bank_fifo.sv",
    "build/r12/src/rtl/bank/icc_bank_node.sv",
    "build/r12/src/rtl/bank/icc_bank_output.sv",
    "build/r12/src/rtl/bank/icc_bank_plru.sv",
    "build/r12/src/rtl/bank/icc_bank_update.sv",
    "build/r12/src/rtl/top/icc_assembly_buffer.sv",
    "build/r12/src/rtl/top/icc_channel.sv",
    "build/r12/src/rtl/top/icc_dram_end.sv",
    "build/r12/src/rtl/top/icc_fifo.sv",
    "build/r12/src/rtl/top/icc_gather_column.sv",
    "build/r12/src/rtl/top/icc_ingress.sv",
    "build/r12/src/rtl/top/icc_leaf_path.sv",
    "build/r12/src/rtl/top/icc_mac_end.sv",
    "build/r12/src/rtl/top/icc_reenc_queue.sv",
    "build/r12/src/rtl/top/icc_reg_file.sv",
    "build/r12/src/rtl/top/icc_reg_port.sv",
    "build/r12/src/rtl/top/icc_rsp_return.sv",
    "build/r12/src/rtl/top/icc_top.sv",
    "build/r12/src/rtl/top/icc_walk_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icc_tb",
    "files": [
      "build/r12/src/tb/icc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r12/src/tests/cases/backpressure.hex",
      "build/r12/src/tests/cases/mac_error.hex",
      "build/r12/src/tests/cases/misses.hex",
      "build/r12/src/tests/cases/outstanding.hex",
      "build/r12/src/tests/cases/overflow_l1.hex",
      "build/r12/src/tests/cases/overflow_leaf.hex",
      "build/r12/src/tests/cases/overflow_root.hex",
      "build/r12/src/tests/cases/registers.hex",
      "build/r12/src/tests/cases/reset_both.hex",
      "build/r12/src/tests/cases/reset_core.hex",
      "build/r12/src/tests/cases/same_node.hex",
      "build/r12/src/tests/cases/workload.hex"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload +cases=build/r12/src/tests/cases",
      "+test=same_node +cases=build/r12/src/tests/cases",
      "+test=misses +cases=build/r12/src/tests/cases",
      "+test=overflow_leaf +cases=build/r12/src/tests/cases",
      "+test=overflow_l1 +cases=build/r12/src/tests/cases",
      "+test=overflow_root +cases=build/r12/src/tests/cases",
      "+test=mac_error +cases=build/r12/src/tests/cases",
      "+test=backpressure +cases=build/r12/src/tests/cases",
      "+test=registers +cases=build/r12/src/tests/cases",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5 +cases=build/r12/src/tests/cases",
      "+test=reset_both +cases=build/r12/src/tests/cases",
      "+test=outstanding +cases=build/r12/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/r12/src/model/icc_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21",
    "icc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/study900/trial.mk",
    "sdc": [
      "constraints/study900/icc_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
