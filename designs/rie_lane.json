{
  "top": "rie_lane",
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
    "rtl/lane/rie_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rie_lane_tb",
    "files": [
      "tb/rie_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rot0",
      "+test=rot90",
      "+test=rot180",
      "+test=rot270",
      "+test=dense",
      "+test=zeroruns",
      "+test=alternate",
      "+test=errors",
      "+test=stalls",
      "+test=config,first_request,idle_handover,idle_backlog,enabled_reset",
      "+test=tables",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lane.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rie_lane/config.mk",
    "sdc": [
      "flow/rie_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
