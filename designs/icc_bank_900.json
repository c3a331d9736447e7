{
  "top": "icc_bank",
  "files": [
    "build/grade900/src/rtl/common/icc_clock_gate.sv",
    "build/grade900/src/rtl/common/icc_reset_sync.sv",
    "build/grade900/src/rtl/common/icc_sram_data.sv",
    "build/grade900/src/rtl/common/icc_sram_tag.sv",
    "build/grade900/src/rtl/common/icc_sync2.sv",
    "build/grade900/src/rtl/bank/icc_bank.sv",
    "build/grade900/src/rtl/bank/icc_bank_entry.sv",
    "build/grade900/src/rtl/bank/icc_bank_fifo.sv",
    "build/grade900/src/rtl/bank/icc_bank_node.sv",
    "build/grade900/src/rtl/bank/icc_bank_output.sv",
    "build/grade900/src/rtl/bank/icc_bank_plru.sv",
    "build/grade900/src/rtl/bank/icc_bank_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "icc_tb",
    "files": [
      "build/grade900/src/rtl/top/icc_assembly_buffer.sv",
      "build/grade900/src/rtl/top/icc_channel.sv",
      "build/grade900/src/rtl/top/icc_dram_end.sv",
      "build/grade900/src/rtl/top/icc_fifo.sv",
      "build/grade900/src/rtl/top/icc_gather_column.sv",
      "build/grade900/src/rtl/top/icc_ingress.sv",
      "build/grade900/src/rtl/top/icc_leaf_path.sv",
      "build/grade900/src/rtl/top/icc_mac_end.sv",
      "build/grade900/src/rtl/top/icc_reenc_queue.sv",
      "build/grade900/src/rtl/top/icc_reg_file.sv",
      "build/grade900/src/rtl/top/icc_reg_port.sv",
      "build/grade900/src/rtl/top/icc_rsp_return.sv",
      "build/grade900/src/rtl/top/icc_top.sv",
      "build/grade900/src/rtl/top/icc_walk_tracker.sv",
      "build/grade900/src/tb/grade/icc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/r12/backpressure.hex",
      "tests/cases/r12/mac_error.hex",
      "tests/cases/r12/misses.hex",
      "tests/cases/r12/outstanding.hex",
      "tests/cases/r12/overflow_l1.hex",
      "tests/cases/r12/overflow_leaf.hex",
      "tests/cases/r12/overflow_root.hex",
      "tests/cases/r12/registers.hex",
      "tests/cases/r12/reset_both.hex",
      "tests/cases/r12/reset_core.hex",
      "tests/cases/r12/same_node.hex",
      "tests/cases/r12/workload.hex"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload +cases=tests/cases/r12",
      "+test=same_node +cases=tests/cases/r12",
      "+test=misses +cases=tests/cases/r12",
      "+test=overflow_leaf +cases=tests/cases/r12",
      "+test=overflow_l1 +cases=tests/cases/r12",
      "+test=overflow_root +cases=tests/cases/r12",
      "+test=mac_error +cases=tests/cases/r12",
      "+test=backpressure +cases=tests/cases/r12",
      "+test=registers +cases=tests/cases/r12",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5 +cases=tests/cases/r12",
      "+test=reset_both +cases=tests/cases/r12",
      "+test=outstanding +cases=tests/cases/r12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "model/icc_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade900/bank.mk",
    "sdc": [
      "constraints/grade900/icc_bank.sdc"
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
