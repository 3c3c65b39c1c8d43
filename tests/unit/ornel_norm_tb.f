${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/ornel_clock_gate.sv
rtl/ornel_pkg.sv
rtl/lane/ornel_lane_norm.sv
tb/ornel_ref_pkg.sv
tests/unit/ornel_norm_tb.sv
