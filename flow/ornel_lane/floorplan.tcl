source $flow_dir/lib/pins.tcl

# outline and rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks

# memory strips
# The pin edge of each bank is turned vertical. The outer strip (R90) lies against the west edge with its
# pins to the east, and the inner strip, mirrored (MXR90), faces it across the cache channel. Mirrored, a
# pin lies at the same height on both strips, so the nets that two banks share cross the channel instead
# of running along it.
set banks [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getName
}]]
if {[llength $banks] != 4} {
  error "expected 4 cache banks, found [llength $banks]"
}
set bank_width 136.97
set bank_height 702.83
set strip_south [snap_to_rows [expr {($die_height - 2 * $bank_height - $bank_gap) / 2.0}] $core_margin]
set strip_north [snap_to_rows [expr {$strip_south + $bank_height + $bank_gap}] $core_margin]
set outer_x $core_margin
set inner_x [snap_to_sites [expr {$outer_x + $bank_width + $cache_channel}] $core_margin]
place_macro -macro_name [lindex $banks 0] -location [list $outer_x $strip_south] -orientation R90 -exact
place_macro -macro_name [lindex $banks 1] -location [list $outer_x $strip_north] -orientation R90 -exact
place_macro -macro_name [lindex $banks 2] -location [list $inner_x $strip_south] -orientation MXR90 -exact
place_macro -macro_name [lindex $banks 3] -location [list $inner_x $strip_north] -orientation MXR90 -exact
foreach bank $banks {
  [[ord::get_db_block] findInst $bank] setPlacementStatus FIRM
}

# rows at the macros
# The kit has no well-tap cells, so this step only cuts the rows under the banks and their halos.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ports on the spine edge
set middle [expr {$die_height / 2.0}]
place_port_row [ordered_ports $ports_south] east $pin_layer $port_margin [expr {$middle - 2.0}]
place_port_row [ordered_ports clk_lane] east $pin_layer [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_port_row [ordered_ports $ports_north] east $pin_layer [expr {$middle + 2.0}] [expr {$die_height - $port_margin}]

# power grid
# Metal1 rails join the TopMetal1 straps through stacked vias. Metal5 straps are kept off the rows, where
# they would block those stacks, and lie only over the banks, narrow and far apart, since every net from
# the cache channel to the main logic crosses the inner strip on Metal5. Once the banks are turned their
# Metal4 supply straps run east to west, so the TopMetal1 straps cross them and join them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# One TopMetal1 pair runs down the middle of the cache channel. The rails' via stacks to it are two cuts
# wide, since a stack as wide as the strap closes the Metal2 and Metal4 tracks under it at every row.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set tm1_pair [expr {2 * $strap_tm1_width + $strap_tm1_spacing}]
set channel_middle [expr {($outer_x + $bank_width + $inner_x) / 2.0 - $core_margin}]
set tm1_offset [expr {fmod($channel_middle - $tm1_pair / 2.0, $strap_tm1_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -spacing $strap_tm1_spacing -pitch $strap_tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

define_pdn_grid -name banks -macro -cells $sram_master -halo [list $macro_halo_x $macro_halo_y] -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2.0}]
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
