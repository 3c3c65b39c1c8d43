+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/ornel_pkg.sv
rtl/common/ornel_clock_gate.sv
rtl/common/ornel_march.sv
rtl/common/ornel_sram_2p.sv
rtl/lane/ornel_lane.sv
rtl/lane/ornel_lane_accum.sv
rtl/lane/ornel_lane_bilinear.sv
rtl/lane/ornel_lane_cache.sv
rtl/lane/ornel_lane_control.sv
rtl/lane/ornel_lane_fill_route.sv
rtl/lane/ornel_lane_mbist.sv
rtl/lane/ornel_lane_norm.sv
rtl/lane/ornel_lane_outfifo.sv
rtl/lane/ornel_lane_prefetch.sv
rtl/lane/ornel_lane_queue.sv
rtl/lane/ornel_lane_step_vector.sv
rtl/lane/ornel_lane_stepper.sv
rtl/lane/ornel_lane_tags.sv
tests/unit/ornel_lane_mbist_tb.sv
