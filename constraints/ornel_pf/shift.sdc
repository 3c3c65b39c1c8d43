# clk_test through the clock multiplexers, resets straight from rst_core_n
set_case_analysis 1 [get_ports test_mode]
# every functional clock gate open and every scan flop on its chain input
set_case_analysis 1 [get_ports scan_en]
# memory test not selected
set_case_analysis 0 [get_ports mbist_en]

# clocks
create_clock -name clk_test -period 10.0 [get_ports clk_test]

# each phase gate passes one test clock pulse in five, the top first, so every phase has a period of 50 ns
# and the phases rise 10 ns apart. Cross-phase paths and the lane to top chain links are timed between
# these clocks with no exception
# top phase, first in each step
create_generated_clock -name clk_shift_top -source [get_ports clk_test] -edges {1 2 11} [get_pins u_phase_gen.u_top_shift_gate.u_cell/GCLK]
# lane 0 phase, 10 ns after the top
create_generated_clock -name clk_shift_lane0 -source [get_ports clk_test] -edges {3 4 13} [get_pins u_phase_gen.u_lane0_shift_gate.u_cell/GCLK]
# lane 1 phase, 20 ns after the top
create_generated_clock -name clk_shift_lane1 -source [get_ports clk_test] -edges {5 6 15} [get_pins u_phase_gen.u_lane1_shift_gate.u_cell/GCLK]
# lane 2 phase, 30 ns after the top
create_generated_clock -name clk_shift_lane2 -source [get_ports clk_test] -edges {7 8 17} [get_pins u_phase_gen.u_lane2_shift_gate.u_cell/GCLK]
# lane 3 phase, 40 ns after the top
create_generated_clock -name clk_shift_lane3 -source [get_ports clk_test] -edges {9 10 19} [get_pins u_phase_gen.u_lane3_shift_gate.u_cell/GCLK]

# the divider is kept off the chains and, with rst_core_n held high, halves the top phase. Its output
# leaves only on the clk_axil port
create_generated_clock -name clk_axil -source [get_pins u_phase_gen.u_top_shift_gate.u_cell/GCLK] -divide_by 2 [get_pins u_clk_axil_buf.u_cell/X]
create_generated_clock -name clk_axil_out -source [get_pins u_clk_axil_buf.u_cell/X] -divide_by 1 [get_ports clk_axil]
# The underrun clear request (clk_axil to clk_vid) and its acknowledge (back to clk_axil) cross
# asynchronous clocks only in the functional modes. Here both ends are clocked from the test clock, so
# the paths are timed as ordinary synchronous paths and need no exception.

source [file join [file dirname [info script]] common.sdc]

# the tester holds rst_core_n high while it shifts, because in test mode the pin clears every register
# through the bypassed synchronizers and would empty the chains
set_case_analysis 1 [get_ports rst_core_n]

# asynchronous inputs
# rst_vid_n and rst_axil_n are deselected in test mode, and mbist_start has a synchronizer of its own
set_max_delay -ignore_clock_latency 7.5 -from [get_ports {rst_vid_n rst_axil_n mbist_start}]
# asynchronous inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_vid_n rst_axil_n mbist_start}]

# ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift_top]

# the tester changes scan_in on the top phase, and lane 0 takes it 10 ns later, so the input gets 4 ns and
# the spine and lane 6 ns
set_input_delay {*}$outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]

# every other port is launched or captured by top-phase registers and gets 20 ns of the 50 ns step at
# each side, which leaves 10 ns for the combinational desc_sof to desc_ready path
set test_inputs [get_ports {fs_req_ready fs_rsp_valid fs_rsp_data* fs_rsp_last
  desc_valid desc_u* desc_v* desc_dudx* desc_dvdx* desc_dudy* desc_dvdy* desc_seq* desc_sof desc_eol
  vid_ready
  s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set test_outputs [get_ports {fs_req_valid fs_req_addr* fs_rsp_ready desc_ready
  vid_valid vid_y* vid_cb* vid_cr* vid_sof vid_eol
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*
  scan_out* mbist_done mbist_fail}]
set_input_delay {*}$outside -max 20.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 20.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
