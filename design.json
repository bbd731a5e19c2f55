{
  "top": "ohp_top",
  "files": [
    "rtl/ohp_sync.sv",
    "rtl/ohp_apb_bridge.sv",
    "rtl/ohp_aps_linear.sv",
    "rtl/ohp_aps_ring.sv",
    "rtl/ohp_aps_group.sv",
    "rtl/ohp_aps.sv",
    "rtl/ohp_b1_check.sv",
    "rtl/ohp_b2_check.sv",
    "rtl/ohp_ber_monitor.sv",
    "rtl/ohp_bus_pipe.sv",
    "rtl/ohp_clamp_and.sv",
    "rtl/ohp_clamp_or.sv",
    "rtl/ohp_clock_gate.sv",
    "rtl/ohp_dcc.sv",
    "rtl/ohp_descrambler.sv",
    "rtl/ohp_sram_256x32.sv",
    "rtl/ohp_event_log.sv",
    "rtl/ohp_framer.sv",
    "rtl/ohp_los.sv",
    "rtl/ohp_march.sv",
    "rtl/ohp_mbist_ctrl.sv",
    "rtl/ohp_overhead.sv",
    "rtl/ohp_pm_counters.sv",
    "rtl/ohp_pointer_lane.sv",
    "rtl/ohp_pointer_merge.sv",
    "rtl/ohp_pointer.sv",
    "rtl/ohp_port_bist.sv",
    "rtl/ohp_port_counters.sv",
    "rtl/ohp_port_events.sv",
    "rtl/ohp_port_regs.sv",
    "rtl/ohp_rx_path.sv",
    "rtl/ohp_sram_256x16.sv",
    "rtl/ohp_port.sv",
    "rtl/ohp_regs.sv",
    "rtl/ohp_reset_sync.sv",
    "rtl/ohp_reset_bypass.sv",
    "rtl/ohp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ohp_top_tb",
    "files": [
      "tb/ohp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=overhead",
      "+test=pointers",
      "+test=clamp",
      "+test=resets",
      "+test=sram",
      "+test=mbist",
      "+test=aps",
      "+test=aps_holdoff",
      "+test=aps_mode",
      "+test=counts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "ohp_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ohp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Telcordia GR-253-CORE, SONET Transport Systems: Common Generic Criteria"
    ]
  }
}
