rtl/ornel_pkg.sv
rtl/lane/ornel_lane_step_vector.sv
tests/unit/ornel_step_vector_tb.sv
