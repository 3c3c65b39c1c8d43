+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/ornel_pkg.sv
rtl/common/ornel_clock_gate.sv
tests/equivalence/ornel_norm_exhaustive_tb.sv
