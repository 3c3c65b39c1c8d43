# outline
# Two lanes of 779.04 x 1540 um stand side by side with a 360 um spine between them, and 10 um edge
# margins inside a 30 um ring margin on each side: 2 x (30 + 10 + 779.04) + 360 = 1998.08 um wide.
# Upwards come the 30 um ring margin, a 200 um south band, two lanes with a 40 um channel, a 10 um edge
# margin and the ring margin: 30 + 200 + 1540 + 40 + 1540 + 10 + 30 = 3390 um tall.
set lane_master ornel_lane
set lane_width 779.04
set lane_height 1540.0
set core_margin 30.0
set edge_margin 10.0
set spine_width 360.0
set south_band 200.0
set lane_channel 40.0
set die_width [expr {2 * ($core_margin + $edge_margin + $lane_width) + $spine_width}]
set die_height [expr {2 * $core_margin + $south_band + 2 * $lane_height + $lane_channel + $edge_margin}]

# reorder memories in the south band, pins facing the register strip along the south edge
set register_strip 50.0
set macro_halo 5.0
set lane_halo 2.0

# routing layers
set signal_layers Metal2-TopMetal1
set pin_layer Metal4

# ports, west to east
set ports_south {
  fs_req_valid fs_req_ready fs_req_addr fs_rsp_valid fs_rsp_ready fs_rsp_data fs_rsp_last
  clk_core rst_core_n
  desc_valid desc_ready desc_u desc_v desc_dudx desc_dvdx desc_dudy desc_dvdy desc_seq desc_sof desc_eol
  clk_vid rst_vid_n
  vid_valid vid_ready vid_y vid_cb vid_cr vid_sof vid_eol
}
set ports_north {
  clk_axil rst_axil_n
  s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb
  s_axil_bvalid s_axil_bready s_axil_bresp s_axil_arvalid s_axil_arready s_axil_araddr
  s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp
  clk_test test_mode scan_en scan_in scan_out mbist_en mbist_start mbist_done mbist_fail
}

# power grid
# The ring fills the 40 um between the die edge and the lanes, because its east and west sides carry the
# lower third's current down from the taps. The rails stand 5 um apart, the kit's TopMetal2 space beside
# a line wider than 5 um over a run longer than 50 um. The tap points of the sign-off configuration lie
# on the rails' centre lines, so these three values move only together with them.
set ring_offset 2.0
set ring_width 15.0
set ring_spacing 5.0
set strap_tm2_width 12.0
set strap_tm2_pitch 40.0
set strap_tm1_width 8.0
set strap_tm1_pitch 60.0
set strap_m5_width 1.2
set strap_m5_pitch 45.36

# scan
set lane_chains [package_parameter LANE_CHAINS]
# the phase generator's ring and the clk_axil divider stay off the chains, so that both keep producing
# their clocks while the chains shift
set scan_exclude {u_phase_gen.ring_q* u_clk_div.*}
set scan_chain_limit 600
set scan_bands 4

set placement_density 0.55

# setup margins of the timing repairs, by stage
set placement_setup_margin 0.0
set clock_tree_setup_margin 0.0
set global_route_setup_margin 0.0
