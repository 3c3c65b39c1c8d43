{
  "top": "ornel_pf",
  "files": [
    "build/eco/src/rtl/ornel_pkg.sv",
    "build/eco/src/rtl/common/ornel_clock_buf.sv",
    "build/eco/src/rtl/common/ornel_clock_gate.sv",
    "build/eco/src/rtl/common/ornel_clock_mux.sv",
    "build/eco/src/rtl/common/ornel_sync.sv",
    "build/eco/src/rtl/common/ornel_reset_sync.sv",
    "build/eco/src/rtl/common/ornel_sram_2p.sv",
    "build/eco/src/rtl/common/ornel_march.sv",
    "build/eco/src/rtl/lane/ornel_lane_tags.sv",
    "build/eco/src/rtl/lane/ornel_lane_step_vector.sv",
    "build/eco/src/rtl/lane/ornel_lane_prefetch.sv",
    "build/eco/src/rtl/lane/ornel_lane_queue.sv",
    "build/eco/src/rtl/lane/ornel_lane_stepper.sv",
    "build/eco/src/rtl/lane/ornel_lane_fill_route.sv",
    "build/eco/src/rtl/lane/ornel_lane_control.sv",
    "build/eco/src/rtl/lane/ornel_lane_cache.sv",
    "build/eco/src/rtl/lane/ornel_lane_bilinear.sv",
    "build/eco/src/rtl/lane/ornel_lane_accum.sv",
    "build/eco/src/rtl/lane/ornel_lane_norm.sv",
    "build/eco/src/rtl/lane/ornel_lane_outfifo.sv",
    "build/eco/src/rtl/lane/ornel_lane_mbist.sv",
    "build/eco/src/rtl/lane/ornel_lane.sv",
    "build/eco/src/rtl/top/ornel_grid_size.sv",
    "build/eco/src/rtl/top/ornel_budget.sv",
    "build/eco/src/rtl/top/ornel_dealer.sv",
    "build/eco/src/rtl/top/ornel_ingress.sv",
    "build/eco/src/rtl/top/ornel_scheduler.sv",
    "build/eco/src/rtl/top/ornel_fill_arbiter.sv",
    "build/eco/src/rtl/top/ornel_collector.sv",
    "build/eco/src/rtl/top/ornel_reorder.sv",
    "build/eco/src/rtl/top/ornel_egress.sv",
    "build/eco/src/rtl/top/ornel_registers.sv",
    "build/eco/src/rtl/top/ornel_clock_divider.sv",
    "build/eco/src/rtl/top/ornel_phase_gen.sv",
    "build/eco/src/rtl/top/ornel_mbist_seq.sv",
    "build/eco/src/rtl/top/ornel_pf.sv"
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
      "build/eco/src/tb/ornel_ref_pkg.sv",
      "build/eco/src/tb/ornel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=smoke +then=underrun_clear",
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
  "model": "build/eco/src/tb/ornel_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ornel_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ornel_pf/setup.tcl",
    "sdc": [
      "build/eco/src/constraints/ornel_pf/func.sdc"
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
