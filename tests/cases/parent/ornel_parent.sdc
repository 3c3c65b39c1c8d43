# Functional constraints of a parent that holds only the block (u_pf) and brings every pin out to a
# port of its own, with the block's port budgets. The timing session sets core_arrival and
# video_arrival to the {early late} arrival of each clock at the block's reference registers, from which
# the neighbours' budgets count (integration notes, "Insertion delay"). The resets and mbist_start are
# asynchronous at the block and are not timed here.

# clocks
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_vid -period 13.468 [get_ports clk_vid]
create_clock -name clk_test -period 10.0 [get_ports clk_test]

# the block divides clk_core by 2 and forwards it, and its model gives the delay to the pin
create_generated_clock -name clk_axil -source [get_ports clk_core] -divide_by 2 [get_pins u_pf/clk_axil]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation, as in the block
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode
set_case_analysis 0 [get_ports {test_mode scan_en mbist_en}]

# board side of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# A neighbour launches at the late arrival and captures at the early one for setup, and the reverse for
# hold, as the block's reference register does.
proc neighbour_budget {clock arrival budget inputs outputs} {
  lassign $arrival early late
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $inputs
    set_input_delay -clock $clock -min $early $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$budget - $late}] $outputs
    set_output_delay -clock $clock -min [expr {-$early}] $outputs
  }
}

# frame store, descriptor and test pins on clk_core
neighbour_budget clk_core $core_arrival 3.75 [get_ports {fs_req_ready fs_rsp_valid fs_rsp_data* fs_rsp_last}] \
  [get_ports {fs_req_valid fs_req_addr* fs_rsp_ready}]
neighbour_budget clk_core $core_arrival 3.0 \
  [get_ports {desc_valid desc_u* desc_v* desc_dudx* desc_dvdx* desc_dudy* desc_dvdy* desc_seq* desc_sof desc_eol}] \
  [get_ports desc_ready]
neighbour_budget clk_core $core_arrival 3.75 [get_ports scan_in*] [get_ports {scan_out* mbist_done mbist_fail}]

# video
neighbour_budget clk_vid $video_arrival 6.0 [get_ports vid_ready] \
  [get_ports {vid_valid vid_y* vid_cb* vid_cr* vid_sof vid_eol}]

# AXI4-Lite, budgets at the clk_axil pin, to which the block's model refers these pins
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready
  s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
  s_axil_rdata* s_axil_rresp*}]
set_input_delay -clock clk_axil -max 7.5 $axil_inputs
set_input_delay -clock clk_axil -min 0.0 $axil_inputs
set_output_delay -clock clk_axil -max 7.5 $axil_outputs
set_output_delay -clock clk_axil -min 0.0 $axil_outputs
