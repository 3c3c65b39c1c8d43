# outline
# At DESC_DEPTH 8 the lane's logic grows by about 13%. A first cut 876 um wide held 460,819 um2 of standard
# cells at its final database (scan twins, repair, the clock tree, hold cells and diodes included), 50.6% of
# its free core, and a second cut 854.4 um wide read 52.9% in the floorplan check, too close to the 53%
# limit. For 52.5% the free core must grow by about 6,700 um2, which over the core height of 1530.4 um is
# 4.3 um of width. The height stays at 1540 um.
set die_width 858.72
set die_height 1540.0
set core_margin 4.8

# memory strips
set macro_halo_x 4.8
set macro_halo_y 3.78
set cache_channel 40.0
set bank_gap 18.9

# routing layers
set signal_layers Metal2-Metal5
set pin_layer Metal3

# power grid
set strap_m5_width 1.2
set strap_m5_pitch 45.36
set strap_tm1_width 3.2
set strap_tm1_spacing 4.0
set strap_tm1_pitch 45.6

# ports on the spine edge, listed from south to north on each side of the clock pin
set ports_south {
  fill_data fill_valid
  fill_req_valid fill_req_tile_x fill_req_tile_y fill_req_pair fill_req_credit
  res_valid res_seq res_data res_credit
  rst_lane_n
}
set ports_north {
  desc_valid desc_u desc_v desc_dudx desc_dvdx desc_dudy desc_dvdy desc_nx desc_ny
  desc_seq desc_sof desc_eol desc_credit
  cfg_width_tiles cfg_height_tiles cfg_invalidate
  mbist_en mbist_start mbist_done mbist_fail
  test_mode scan_en scan_in scan_out
}
set port_margin 40.0

# scan
set scan_chains [package_parameter LANE_CHAINS]
set scan_chain_limit 600
set scan_bands 8
set scan_exclude {}

set placement_density 0.62
