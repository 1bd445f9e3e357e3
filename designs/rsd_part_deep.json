{
  "top": "rsd_part_deep",
  "files": [
    "rtl/common/rsd_sync.sv",
    "rtl/common/rsd_reset_sync.sv",
    "rtl/common/rsd_clock_gate.sv",
    "rtl/common/rsd_sram_256x64.sv",
    "rtl/common/rsd_sram_512x64.sv",
    "rtl/common/rsd_fifo.sv",
    "rtl/part/rsd_trim_regs.sv",
    "rtl/part/rsd_ring_writer.sv",
    "rtl/part/rsd_bank_arbiter.sv",
    "rtl/part/rsd_aligner.sv",
    "rtl/part/rsd_lane.sv",
    "rtl/part/rsd_packer.sv",
    "rtl/part/rsd_extract.sv",
    "rtl/part/rsd_event_buffer.sv",
    "rtl/part/rsd_mbist.sv",
    "rtl/part/rsd_part.sv",
    "rtl/part/rsd_part_deep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "defines": [
    "RSD_DEEP"
  ],
  "bench": {
    "top": "rsd_tb",
    "files": [
      "rtl/top/rsd_crc32.sv",
      "rtl/top/rsd_trigger.sv",
      "rtl/top/rsd_dispatch.sv",
      "rtl/top/rsd_event_builder.sv",
      "rtl/top/rsd_regs.sv",
      "rtl/top/rsd_apb_bridge.sv",
      "rtl/top/rsd_reset_ctrl.sv",
      "rtl/top/rsd_top.sv",
      "rtl/top/rsd_top_deep.sv",
      "tb/rsd_sram_fault_pkg.sv",
      "tb/rsd_model_pkg.sv",
      "tb/rsd_tb.sv"
    ],
    "inc": [],
    "defines": [
      "RSD_DEEP"
    ],
    "instance": "dut.u_top.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=zs",
      "+test=classes",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=apb",
      "+test=resets",
      "+test=overrun",
      "+test=stagger",
      "+test=xprop",
      "+test=mbist",
      "+test=mbist +mbist_case=address"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rsd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rsd_part/setup.tcl",
    "sdc": [
      "constraints/rsd_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
