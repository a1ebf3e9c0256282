{
  "top": "rie_top",
  "files": [
    "rtl/common/rie_clock_gate.sv",
    "rtl/common/rie_sync2.sv",
    "rtl/common/rie_sram_512x64.sv",
    "rtl/lane/lane_link_rx.sv",
    "rtl/lane/lane_record.sv",
    "rtl/lane/lane_aligner.sv",
    "rtl/lane/lane_huffman.sv",
    "rtl/lane/lane_dequant.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/lane_coef_buffer.sv",
    "rtl/lane/lane_reader.sv",
    "rtl/lane/lane_idct_pass.sv",
    "rtl/lane/lane_idct_transpose.sv",
    "rtl/lane/lane_idct.sv",
    "rtl/lane/lane_pix_tx.sv",
    "rtl/lane/lane_backend.sv",
    "rtl/lane/rie_lane.sv",
    "rtl/top/top_reset.sv",
    "rtl/top/top_apb.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/top_router.sv",
    "rtl/top/top_serializer.sv",
    "rtl/top/top_band_beats.sv",
    "rtl/top/top_band_skid.sv",
    "rtl/top/top_band_writer.sv",
    "rtl/top/top_axi_master.sv",
    "rtl/top/rie_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rie_top_tb",
    "files": [
      "tb/top_dma.sv",
      "tb/top_axi_slave.sv",
      "tb/rie_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +pclk_from_clk",
      "+test=offset10 +pclk_from_clk",
      "+test=offset16 +pclk_from_clk",
      "+test=offset28 +pclk_from_clk",
      "+test=lastseg +pclk_from_clk",
      "+test=errors +pclk_from_clk",
      "+test=tkeep +pclk_from_clk",
      "+test=axi +pclk_from_clk",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=workload +pclk_from_clk",
      "+test=abandon,restart +pclk_from_clk"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "rie_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rie_top/config.mk",
    "sdc": [
      "flow/rie_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
