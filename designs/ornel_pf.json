{
  "top": "ornel_pf",
  "files": [
    "rtl/ornel_pkg.sv",
    "rtl/common/ornel_clock_buf.sv",
    "rtl/common/ornel_clock_gate.sv",
    "rtl/common/ornel_clock_mux.sv",
    "rtl/common/ornel_sync.sv",
    "rtl/common/ornel_reset_sync.sv",
    "rtl/common/ornel_sram_2p.sv",
    "rtl/common/ornel_march.sv",
    "rtl/lane/ornel_lane_tags.sv",
    "rtl/lane/ornel_lane_step_vector.sv",
    "rtl/lane/ornel_lane_prefetch.sv",
    "rtl/lane/ornel_lane_queue.sv",
    "rtl/lane/ornel_lane_stepper.sv",
    "rtl/lane/ornel_lane_fill_route.sv",
    "rtl/lane/ornel_lane_control.sv",
    "rtl/lane/ornel_lane_cache.sv",
    "rtl/lane/ornel_lane_bilinear.sv",
    "rtl/lane/ornel_lane_accum.sv",
    "rtl/lane/ornel_lane_norm.sv",
    "rtl/lane/ornel_lane_outfifo.sv",
    "rtl/lane/ornel_lane_mbist.sv",
    "rtl/lane/ornel_lane.sv",
    "rtl/top/ornel_grid_size.sv",
    "rtl/top/ornel_budget.sv",
    "rtl/top/ornel_dealer.sv",
    "rtl/top/ornel_ingress.sv",
    "rtl/top/ornel_scheduler.sv",
    "rtl/top/ornel_fill_arbiter.sv",
    "rtl/top/ornel_collector.sv",
    "rtl/top/ornel_reorder.sv",
    "rtl/top/ornel_egress.sv",
    "rtl/top/ornel_registers.sv",
    "rtl/top/ornel_clock_divider.sv",
    "rtl/top/ornel_phase_gen.sv",
    "rtl/top/ornel_mbist_seq.sv",
    "rtl/top/ornel_pf.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_vid",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_vid_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ornel_tb",
    "files": [
      "tb/ornel_ref_pkg.sv",
      "tb/ornel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=smoke +then=underrun_clear,status_timing",
      "+test=random",
      "+test=workload",
      "+test=peak +then=start_rates,bank_bursts",
      "+test=latency",
      "+test=raster",
      "+test=resets",
      "+test=limits",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_reorder.g_bank[1] +sram_fault_a=g_lane[1]*g_bank[2] +sram_fault_b=g_lane[2]*g_bank[0]",
      "+test=frames",
      "+test=hazards"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ornel_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ornel_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ornel_pf/setup.tcl",
    "sdc": [
      "constraints/ornel_pf/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Design for Testability and Power Optimization in SOC"
    ]
  }
}
