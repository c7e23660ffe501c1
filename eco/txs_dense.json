{
  "top": "txs",
  "files": [
    "build/dense/src/rtl/txs_pkg.sv",
    "build/dense/src/rtl/txs.sv",
    "build/dense/src/rtl/txs_adst4_network.sv",
    "build/dense/src/rtl/txs_axil.sv",
    "build/dense/src/rtl/txs_clock_gate.sv",
    "build/dense/src/rtl/txs_column_transform.sv",
    "build/dense/src/rtl/txs_combiner.sv",
    "build/dense/src/rtl/txs_cospi32_butterfly.sv",
    "build/dense/src/rtl/txs_cost_engine.sv",
    "build/dense/src/rtl/txs_divider.sv",
    "build/dense/src/rtl/txs_half_butterfly.sv",
    "build/dense/src/rtl/txs_quantizer.sv",
    "build/dense/src/rtl/txs_queue.sv",
    "build/dense/src/rtl/txs_rate.sv",
    "build/dense/src/rtl/txs_registers.sv",
    "build/dense/src/rtl/txs_reset_sync.sv",
    "build/dense/src/rtl/txs_result.sv",
    "build/dense/src/rtl/txs_rf_64x64.sv",
    "build/dense/src/rtl/txs_row_transform.sv",
    "build/dense/src/rtl/txs_scan_index.sv",
    "build/dense/src/rtl/txs_sequencer.sv",
    "build/dense/src/rtl/txs_sram_256x128.sv",
    "build/dense/src/rtl/txs_status.sv",
    "build/dense/src/rtl/txs_transform_engine.sv",
    "build/dense/src/rtl/txs_transform_network.sv",
    "build/dense/src/rtl/txs_transpose.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_tb",
    "files": [
      "model/txs_model_pkg.sv",
      "build/dense/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/dense/src/tb/models/fakeram_256x128.sv",
      "build/dense/src/tb/models/fakeregfile_64x64.sv",
      "build/dense/src/tb/txs_tb_pkg.sv",
      "build/dense/src/tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=random",
      "+test=extremes",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=framing",
      "+test=enable",
      "+test=held"
    ]
  },
  "spec": "build/dense/src/doc/interface.rst",
  "model": "model/txs_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_lp.mk",
    "sdc": [
      "constraints/txs_layout.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
