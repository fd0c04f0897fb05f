{
  "top": "pbuf_top",
  "files": [
    "rtl/pbuf_pkg.sv",
    "rtl/pbuf_apb.sv",
    "rtl/pbuf_apb_core.sv",
    "rtl/pbuf_apb_regs.sv",
    "rtl/pbuf_bank.sv",
    "rtl/pbuf_bank_array.sv",
    "rtl/pbuf_bank_mbist.sv",
    "rtl/pbuf_bank_queue.sv",
    "rtl/pbuf_bank_request.sv",
    "rtl/pbuf_clock_gate.sv",
    "rtl/pbuf_collar_single_port.sv",
    "rtl/pbuf_collar_two_port.sv",
    "rtl/pbuf_free_list.sv",
    "rtl/pbuf_free_list_queue.sv",
    "rtl/pbuf_hold_buffer.sv",
    "rtl/pbuf_march.sv",
    "rtl/pbuf_mbist.sv",
    "rtl/pbuf_mem_128x64.sv",
    "rtl/pbuf_mem_256x32.sv",
    "rtl/pbuf_mem_256x64.sv",
    "rtl/pbuf_mem_32x46.sv",
    "rtl/pbuf_page_table.sv",
    "rtl/pbuf_reclaim.sv",
    "rtl/pbuf_reclaim_batch.sv",
    "rtl/pbuf_reclaim_lane.sv",
    "rtl/pbuf_reclaim_map.sv",
    "rtl/pbuf_reclaim_walk.sv",
    "rtl/pbuf_reset_sync.sv",
    "rtl/pbuf_span_log.sv",
    "rtl/pbuf_sync.sv",
    "rtl/pbuf_top.sv",
    "rtl/pbuf_writer.sv",
    "rtl/pbuf_xbar.sv",
    "rtl/pbuf_xbar_request.sv",
    "rtl/pbuf_xbar_return.sv",
    "rtl/pbuf_xbar_scheduler.sv"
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
      "tb/pbuf_tb_pkg.sv",
      "tb/pbuf_tb_apb.sv",
      "tb/pbuf_tb_ingress.sv",
      "tb/pbuf_tb_egress.sv",
      "tb/pbuf_tb_scoreboard.sv",
      "tb/pbuf_tb.sv"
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
      "+test=short",
      "+test=five",
      "+test=near_empty",
      "+test=murphi"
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
