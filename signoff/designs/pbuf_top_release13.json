{
  "top": "pbuf_top",
  "files": [
    "build/eco/release_1_3/src/rtl/pbuf_pkg.sv",
    "build/eco/release_1_3/src/rtl/pbuf_apb.sv",
    "build/eco/release_1_3/src/rtl/pbuf_apb_core.sv",
    "build/eco/release_1_3/src/rtl/pbuf_apb_regs.sv",
    "build/eco/release_1_3/src/rtl/pbuf_bank.sv",
    "build/eco/release_1_3/src/rtl/pbuf_bank_array.sv",
    "build/eco/release_1_3/src/rtl/pbuf_bank_mbist.sv",
    "build/eco/release_1_3/src/rtl/pbuf_bank_queue.sv",
    "build/eco/release_1_3/src/rtl/pbuf_bank_request.sv",
    "build/eco/release_1_3/src/rtl/pbuf_clock_gate.sv",
    "build/eco/release_1_3/src/rtl/pbuf_collar_single_port.sv",
    "build/eco/release_1_3/src/rtl/pbuf_collar_two_port.sv",
    "build/eco/release_1_3/src/rtl/pbuf_free_list.sv",
    "build/eco/release_1_3/src/rtl/pbuf_free_list_queue.sv",
    "build/eco/release_1_3/src/rtl/pbuf_hold_buffer.sv",
    "build/eco/release_1_3/src/rtl/pbuf_march.sv",
    "build/eco/release_1_3/src/rtl/pbuf_mbist.sv",
    "build/eco/release_1_3/src/rtl/pbuf_mem_128x64.sv",
    "build/eco/release_1_3/src/rtl/pbuf_mem_256x32.sv",
    "build/eco/release_1_3/src/rtl/pbuf_mem_256x64.sv",
    "build/eco/release_1_3/src/rtl/pbuf_mem_32x46.sv",
    "build/eco/release_1_3/src/rtl/pbuf_page_table.sv",
    "build/eco/release_1_3/src/rtl/pbuf_reclaim.sv",
    "build/eco/release_1_3/src/rtl/pbuf_reclaim_batch.sv",
    "build/eco/release_1_3/src/rtl/pbuf_reclaim_lane.sv",
    "build/eco/release_1_3/src/rtl/pbuf_reclaim_map.sv",
    "build/eco/release_1_3/src/rtl/pbuf_reclaim_walk.sv",
    "build/eco/release_1_3/src/rtl/pbuf_reset_sync.sv",
    "build/eco/release_1_3/src/rtl/pbuf_span_log.sv",
    "build/eco/release_1_3/src/rtl/pbuf_sync.sv",
    "build/eco/release_1_3/src/rtl/pbuf_top.sv",
    "build/eco/release_1_3/src/rtl/pbuf_writer.sv",
    "build/eco/release_1_3/src/rtl/pbuf_xbar.sv",
    "build/eco/release_1_3/src/rtl/pbuf_xbar_request.sv",
    "build/eco/release_1_3/src/rtl/pbuf_xbar_return.sv",
    "build/eco/release_1_3/src/rtl/pbuf_xbar_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "build/eco/release_1_3/src/tb/pbuf_tb_pkg.sv",
      "build/eco/release_1_3/src/tb/pbuf_tb_apb.sv",
      "build/eco/release_1_3/src/tb/pbuf_tb_ingress.sv",
      "build/eco/release_1_3/src/tb/pbuf_tb_egress.sv",
      "build/eco/release_1_3/src/tb/pbuf_tb_scoreboard.sv",
      "build/eco/release_1_3/src/tb/pbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reclaim",
      "+test=mbist",
      "+test=mbist_traffic",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=short +then=short_skew",
      "+test=five +then=row_rate",
      "+test=near_empty +then=free_order",
      "+test=murphi +then=five_skew"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pbuf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "pbuf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pbuf_top/config.mk",
    "sdc": [
      "flow/sdc/pbuf_top_func.sdc",
      "flow/sdc/pbuf_top_interfaces.sdc"
    ]
  },
  "goal": {
    "figure": "write_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
