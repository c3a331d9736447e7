{
  "top": "icc_top",
  "files": [
    "build/grade900f/src/rtl/common/icc_clock_gate.sv",
    "build/grade900f/src/rtl/common/icc_reset_sync.sv",
    "build/grade900f/src/rtl/common/icc_sram_data.sv",
    "build/grade900f/src/rtl/common/icc_sram_tag.sv",
    "build/grade900f/src/rtl/common/icc_sync2.sv",
    "build/grade900f/src/rtl/bank/icc_bank.sv",
    "build/grade900f/src/rtl/bank/icc_bank_entry.sv",
    "build/grade900f/src/rtl/bank/icc_bank_fifo.sv",
    "build/grade900f/src/rtl/bank/icc_bank_node.sv",
    "build/grade900f/src/rtl/bank/icc_bank_output.sv",
    "build/grade900f/src/rtl/bank/icc_bank_plru.sv",
    "build/grade900f/src/rtl/bank/icc_bank_update.sv",
    "build/grade900f/src/rtl/top/icc_assembly_buffer.sv",
    "build/grade900f/src/rtl/top/icc_channel.sv",
    "build/grade900f/src/rtl/top/icc_dram_end.sv",
    "build/grade900f/src/rtl/top/icc_fifo.sv",
    "build/grade900f/src/rtl/top/icc_gather_column.sv",
    "build/grade900f/src/rtl/top/icc_ingress.sv",
    "build/grade900f/src/rtl/top/icc_leaf_path.sv",
    "build/grade900f/src/rtl/top/icc_mac_end.sv",
    "build/grade900f/src/rtl/top/icc_reenc_queue.sv",
    "build/grade900f/src/rtl/top/icc_reg_file.sv",
    "build/grade900f/src/rtl/top/icc_reg_port.sv",
    "build/grade900f/src/rtl/top/icc_rsp_return.sv",
    "build/grade900f/src/rtl/top/icc_top.sv",
    "build/grade900f/src/rtl/top/icc_walk_tracker.sv"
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
      "build/grade900f/src/tb/grade/icc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/r12f/backpressure.hex",
      "tests/cases/r12f/mac_error.hex",
      "tests/cases/r12f/misses.hex",
      "tests/cases/r12f/outstanding.hex",
      "tests/cases/r12f/overflow_l1.hex",
      "tests/cases/r12f/overflow_leaf.hex",
      "tests/cases/r12f/overflow_root.hex",
      "tests/cases/r12f/registers.hex",
      "tests/cases/r12f/reset_both.hex",
      "tests/cases/r12f/reset_core.hex",
      "tests/cases/r12f/same_node.hex",
      "tests/cases/r12f/workload.hex"
    ],
    "seconds": 36,
    "plusargs": [
      "+test=workload +cases=tests/cases/r12f",
      "+test=same_node +cases=tests/cases/r12f",
      "+test=misses +cases=tests/cases/r12f",
      "+test=overflow_leaf +cases=tests/cases/r12f",
      "+test=overflow_l1 +cases=tests/cases/r12f",
      "+test=overflow_root +cases=tests/cases/r12f",
      "+test=mac_error +cases=tests/cases/r12f",
      "+test=backpressure +cases=tests/cases/r12f",
      "+test=registers +cases=tests/cases/r12f",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5 +cases=tests/cases/r12f",
      "+test=reset_both +cases=tests/cases/r12f",
      "+test=outstanding +cases=tests/cases/r12f"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/grade900f/src/model/icc_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21",
    "icc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade900/top.mk",
    "sdc": [
      "constraints/grade900/icc_top.sdc"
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
