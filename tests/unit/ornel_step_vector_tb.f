rtl/ornel_pkg.sv
rtl/lane/ornel_lane_step_vector.sv
tb/ornel_ref_pkg.sv
tests/unit/ornel_step_vector_tb.sv
