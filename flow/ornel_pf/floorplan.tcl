source $flow_dir/lib/pins.tcl

# outline and rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks

# lanes
# Lanes 0 and 1 stand on the west in R0 and lanes 2 and 3 on the east mirrored (MY), so that every lane
# has its ports on the spine edge. Lane 0 and lane 2 are the southern ones.
set block [ord::get_db_block]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  $inst getName
}]]
if {[llength $lanes] != 4} {
  error "expected 4 lanes, found [llength $lanes]"
}
set west_x [expr {$core_margin + $edge_margin}]
set east_x [expr {$die_width - $core_margin - $edge_margin - $lane_width}]
set south_y [snap_to_rows [expr {$core_margin + $south_band}] $core_margin]
set north_y [expr {$south_y + $lane_height + $lane_channel}]
place_macro -macro_name [lindex $lanes 0] -location [list $west_x $south_y] -orientation R0 -exact
place_macro -macro_name [lindex $lanes 1] -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $lanes 2] -location [list $east_x $south_y] -orientation MY -exact
place_macro -macro_name [lindex $lanes 3] -location [list $east_x $north_y] -orientation MY -exact

# reorder memories under the west and east stacks
set reorder [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getName
}]]
if {[llength $reorder] != 2} {
  error "expected 2 reorder memories, found [llength $reorder]"
}
set memory_width 702.83
set memory_y [snap_to_rows [expr {$core_margin + $register_strip}] $core_margin]
set memory_east_x [snap_to_sites [expr {$die_width - $core_margin - $edge_margin - $memory_width}] $core_margin]
place_macro -macro_name [lindex $reorder 0] -location [list $west_x $memory_y] -orientation R0 -exact
place_macro -macro_name [lindex $reorder 1] -location [list $memory_east_x $memory_y] -orientation R0 -exact

foreach macro [concat $lanes $reorder] {
  [$block findInst $macro] setPlacementStatus FIRM
}

# rows at the macros
# The kit has no well-tap cells, so this step only cuts the rows under the macros and their halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ports
# North ports stay within the spine, because no top-level wire can cross a lane. South ports stay between
# the reorder memories, under the spine's south end that serves them. Spread over the whole edge, the
# frame-store and video buses ran along the register strip under the memories, and at the memories'
# inner corners the strip overflowed.
set spine_west [expr {$west_x + $lane_width}]
set spine_east $east_x
place_port_row [ordered_ports $ports_south] south $pin_layer [expr {$west_x + $memory_width + $macro_halo}] [expr {$memory_east_x - $macro_halo}]
place_port_row [ordered_ports $ports_north] north $pin_layer [expr {$spine_west + $edge_margin}] [expr {$spine_east - $edge_margin}]

# power grid
# A ring joins the supply taps. TopMetal2 straps run across the whole die and join the lanes' TopMetal1
# pins. TopMetal1 straps feed the rows in the spine, the south band and the edge margins. Metal5 straps
# cross the reorder memories' Metal4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing -pad_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch -offset [expr {$strap_tm2_pitch / 2.0}] -extend_to_core_ring
# Each rail crossing takes a via stack no wider than four cuts. Full-width stacks under every 8 um strap
# closed the vertical tracks beneath it on Metal2 to Metal5 and overflowed global routing beside them.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

define_pdn_grid -name reorder -macro -cells $sram_master -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid reorder -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2.0}]
add_pdn_connect -grid reorder -layers {Metal4 Metal5}
add_pdn_connect -grid reorder -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# supply taps
# Each rail gets six pins on its ring, at the third points of the north, east and west sides, snapped to
# the manufacturing grid.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set north {}
  set west {}
  set east {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] ne "RING" || [$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal2" && ($north eq "" || [$box yMax] > [$north yMax])} {
        set north $box
      }
      if {$layer eq "TopMetal1" && ($west eq "" || [$box xMin] < [$west xMin])} {
        set west $box
      }
      if {$layer eq "TopMetal1" && ($east eq "" || [$box xMax] > [$east xMax])} {
        set east $box
      }
    }
  }
  foreach third {1 2} {
    set x [expr {round($die_width * $third / 3.0 * $dbu / $grid) * $grid}]
    set y [expr {round($die_height * $third / 3.0 * $dbu / $grid) * $grid}]
    set half [expr {round($ring_width / 2.0 * $dbu)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$north getTechLayer] [expr {$x - $half}] [$north yMin] [expr {$x + $half}] [$north yMax]
    $pin setPlacementStatus FIRM
    foreach side [list $west $east] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$side getTechLayer] [$side xMin] [expr {$y - $half}] [$side xMax] [expr {$y + $half}]
      $pin setPlacementStatus FIRM
    }
  }
}
