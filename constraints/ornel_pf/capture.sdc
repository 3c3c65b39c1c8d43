# clk_test through the clock multiplexers, resets straight from rst_core_n
set_case_analysis 1 [get_ports test_mode]
# clock gates follow their enables and scan flops take functional data
set_case_analysis 0 [get_ports scan_en]
# memory test not selected
set_case_analysis 0 [get_ports mbist_en]

# clocks
# the clock multiplexers put clk_test on every register, the divider and the reorder port B included
create_clock -name clk_test -period 10.0 [get_ports clk_test]

# the divider is kept off the chains, so it still halves its clock here. The result leaves only on the
# clk_axil port, which is therefore a forwarded clock as in the functional modes
create_generated_clock -name clk_axil -source [get_ports clk_test] -divide_by 2 [get_pins u_clk_axil_buf.u_cell/X]
create_generated_clock -name clk_axil_out -source [get_pins u_clk_axil_buf.u_cell/X] -divide_by 1 [get_ports clk_axil]

source [file join [file dirname [info script]] common.sdc]
# The underrun clear request (clk_axil to clk_vid) and its acknowledge (back to clk_axil) cross
# asynchronous clocks only in the functional modes. Here both ends are clocked from the test clock, so
# the paths are timed as ordinary synchronous paths and need no exception.

# asynchronous inputs
# in test mode every reset synchronizer passes rst_core_n straight through, so the pin reaches the registers
# asynchronously. The tester changes it only while clk_test is stopped, so it has at least the whole test
# cycle to reach the registers and, less the output strobe's 4 ns, the AXI4-Lite handshake outputs, and no
# removal relation to a capture edge. rst_vid_n and rst_axil_n are deselected here
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 7.5 -from [get_ports {rst_vid_n rst_axil_n mbist_start}]
# asynchronous inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_vid_n rst_axil_n mbist_start}]

# ports
# the tester drives every port at the start of a test cycle and strobes the outputs 4 ns before its end,
# which leaves 2 ns for the combinational desc_sof to desc_ready path
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_test]
set test_inputs [get_ports {fs_req_ready fs_rsp_valid fs_rsp_data* fs_rsp_last
  desc_valid desc_u* desc_v* desc_dudx* desc_dvdx* desc_dudy* desc_dvdy* desc_seq* desc_sof desc_eol
  vid_ready
  s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready
  scan_in*}]
set test_outputs [get_ports {fs_req_valid fs_req_addr* fs_rsp_ready desc_ready
  vid_valid vid_y* vid_cb* vid_cr* vid_sof vid_eol
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*
  scan_out* mbist_done mbist_fail}]
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
