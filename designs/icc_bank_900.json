{
  "top": "icc_bank",
  "files": [
    "rtl/common/icc_clock_gate.sv",
    "rtl/common/icc_reset_sync.sv",
    "rtl/common/icc_sram_data.sv",
    "rtl/common/icc_sram_tag.sv",
    "rtl/common/icc_sync2.sv",
    "rtl/bank/icc_bank.sv",
    "rtl/bank/icc_bank_entry.sv",
    "rtl/bank/icc_bank_fifo.sv",
    "rtl/bank/icc_bank_node.sv",
    "rtl/bank/icc_bank_output.sv",
    "rtl/bank/icc_bank_plru.sv",
    "rtl/bank/icc_bank_update.sv"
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
      "rtl/top/icc_assembly_buffer.sv",
      "rtl/top/icc_channel.sv",
      "rtl/top/icc_dram_end.sv",
      "rtl/top/icc_fifo.sv",
      "rtl/top/icc_gather_column.sv",
      "rtl/top/icc_ingress.sv",
      "rtl/top/icc_leaf_path.sv",
      "rtl/top/icc_mac_end.sv",
      "rtl/top/icc_reenc_queue.sv",
      "rtl/top/icc_reg_file.sv",
      "rtl/top/icc_reg_port.sv",
      "rtl/top/icc_rsp_return.sv",
      "rtl/top/icc_top.sv",
      "rtl/top/icc_walk_tracker.sv",
      "tb/icc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/backpressure.hex",
      "tests/cases/mac_error.hex",
      "tests/cases/misses.hex",
      "tests/cases/outstanding.hex",
      "tests/cases/overflow_l1.hex",
      "tests/cases/overflow_leaf.hex",
      "tests/cases/overflow_root.hex",
      "tests/cases/registers.hex",
      "tests/cases/reset_both.hex",
      "tests/cases/reset_core.hex",
      "tests/cases/same_node.hex",
      "tests/cases/workload.hex"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=same_node",
      "+test=misses",
      "+test=overflow_leaf",
      "+test=overflow_l1",
      "+test=overflow_root",
      "+test=mac_error",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both",
      "+test=outstanding"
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
    "config": "flow/study900/trial.mk",
    "sdc": [
      "constraints/study900/icc_bank.sdc"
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
