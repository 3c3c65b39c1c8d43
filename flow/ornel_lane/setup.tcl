# outline
# Release 1.2 cut the lane's standard-cell area by about 13%. At 779.04 um, the widest cut within 1.2 mm2 at
# a height of 1540 um, the final database holds 400,251 um2 of cells, 52.5% of its free core.
set die_width 779.04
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
set rail_via_columns 2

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

# setup margins of the timing repairs, by stage
set placement_setup_margin 0.0
set clock_tree_setup_margin 0.0
set global_route_setup_margin 0.0
