{
  "top": "tqe_port",
  "files": [
    "rtl/common/tqe_pkg.sv",
    "rtl/common/tqe_sync.sv",
    "rtl/common/tqe_reset_sync.sv",
    "rtl/common/tqe_clock_gate.sv",
    "rtl/common/tqe_async_fifo.sv",
    "rtl/common/tqe_crc32.sv",
    "rtl/port/tqe_rx_mac.sv",
    "rtl/port/tqe_classifier.sv",
    "rtl/port/tqe_cmd_path.sv",
    "rtl/port/tqe_wrd_path.sv",
    "rtl/port/tqe_tx_builder.sv",
    "rtl/port/tqe_tx_mac.sv",
    "rtl/port/tqe_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_mac",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tqe_tb",
    "files": [
      "rtl/common/tqe_pkg.sv",
      "rtl/common/tqe_sync.sv",
      "rtl/common/tqe_reset_sync.sv",
      "rtl/common/tqe_clock_gate.sv",
      "rtl/common/tqe_async_fifo.sv",
      "rtl/common/tqe_crc32.sv",
      "rtl/common/tqe_sram_256x128.sv",
      "rtl/common/tqe_sram_256x64.sv",
      "rtl/common/tqe_regfile_128x64.sv",
      "rtl/top/tqe_cmd_arbiter.sv",
      "rtl/top/tqe_cq_buffer.sv",
      "rtl/top/tqe_first_set.sv",
      "rtl/top/tqe_merge.sv",
      "rtl/top/tqe_merge_lane.sv",
      "rtl/top/tqe_ptr_table.sv",
      "rtl/top/tqe_reg_block.sv",
      "rtl/top/tqe_round_robin.sv",
      "rtl/top/tqe_rsp_builder.sv",
      "rtl/top/tqe_slice.sv",
      "rtl/top/tqe_sq_buffer.sv",
      "rtl/top/tqe_tag_list.sv",
      "rtl/top/tqe_tracker.sv",
      "rtl/top/tqe_txr_queue.sv",
      "rtl/top/tqe_txr_router.sv",
      "rtl/top/tqe_top.sv",
      "model/tqe_model_pkg.sv",
      "tb/tqe_backend.sv",
      "tb/tqe_dma_sink.sv",
      "tb/tqe_host.sv",
      "tb/tqe_reg_driver.sv",
      "tb/tqe_rx_driver.sv",
      "tb/tqe_tests.sv",
      "tb/tqe_tx_sink.sv",
      "tb/tqe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=pointer",
      "+test=abort",
      "+test=reset_port",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=errors",
      "+test=tags",
      "+test=responses",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tqe_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tqe_port.func.sdc"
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
