{
  "top": "xeng_part",
  "files": [
    "rtl/xeng_pkg.sv",
    "rtl/xeng_sync.sv",
    "rtl/xeng_reset_sync.sv",
    "rtl/xeng_skid.sv",
    "rtl/ihp/*.sv",
    "rtl/part/xeng_schedule_pkg.sv",
    "rtl/part/xeng_bank.sv",
    "rtl/part/xeng_cell.sv",
    "rtl/part/xeng_export.sv",
    "rtl/part/xeng_export_fifo.sv",
    "rtl/part/xeng_operands.sv",
    "rtl/part/xeng_part.sv",
    "rtl/part/xeng_sequencer.sv",
    "rtl/part/xeng_smp_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xeng_top_tb",
    "files": [
      "rtl/top/xeng_auto_link.sv",
      "rtl/top/xeng_auto_queue.sv",
      "rtl/top/xeng_chain_fifo.sv",
      "rtl/top/xeng_distrib.sv",
      "rtl/top/xeng_fifo.sv",
      "rtl/top/xeng_ingress.sv",
      "rtl/top/xeng_merger.sv",
      "rtl/top/xeng_regs.sv",
      "rtl/top/xeng_requant.sv",
      "rtl/top/xeng_tracker.sv",
      "rtl/top/xeng_top.sv",
      "tb/xeng_tb_pkg.sv",
      "tb/xeng_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=k17",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=resets",
      "+test=control",
      "+test=k20",
      "+test=export_hold",
      "+test=export_overlap",
      "+test=worst_boundaries",
      "+test=worst_sequence"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/xeng_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xeng_part/config.mk",
    "sdc": [
      "constraints/xeng_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_beat",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
