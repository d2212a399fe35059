{
  "top": "katydid_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_cal.sv",
    "rtl/sram_queue.sv",
    "rtl/hit_capture.sv",
    "rtl/edge_arbiter.sv",
    "rtl/cal_lookup.sv",
    "rtl/edge_queue.sv",
    "rtl/pair_engine.sv",
    "rtl/order_buffer.sv",
    "rtl/slice_bist.sv",
    "rtl/tdc_slice.sv",
    "rtl/clock_reset.sv",
    "rtl/coarse_counter.sv",
    "rtl/merge_node.sv",
    "rtl/merge_tree.sv",
    "rtl/epoch_table.sv",
    "rtl/out_fifo.sv",
    "rtl/formatter.sv",
    "rtl/ring_port.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_bridge.sv",
    "rtl/tap_ctrl.sv",
    "rtl/tap_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/katydid_core.sv",
    "rtl/tdc_corner.sv",
    "rtl/katydid_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    },
    {
      "port": "tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "katydid_tb",
    "files": [
      "tb/katydid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=pairing",
      "+test=ring_cal",
      "+test=tap_bist",
      "+test=resets",
      "+test=order",
      "+test=epoch",
      "+test=backlog",
      "+test=pulses",
      "+test=bist_reload",
      "+test=queue_full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/katydid_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tdc_corner"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
