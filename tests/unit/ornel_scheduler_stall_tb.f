+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/common/ornel_clock_gate.sv
rtl/common/ornel_sync.sv
rtl/common/ornel_reset_sync.sv
rtl/common/ornel_sram_2p.sv
rtl/ornel_pkg.sv
rtl/top/ornel_ingress.sv
rtl/top/ornel_grid_size.sv
rtl/top/ornel_budget.sv
rtl/top/ornel_dealer.sv
rtl/top/ornel_scheduler.sv
tests/unit/ornel_scheduler_stall_tb.sv
