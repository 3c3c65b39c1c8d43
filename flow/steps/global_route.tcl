source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl

load_routed_stage 5_cts
source $flow_dir/$design/route.tcl

# The global routes name each wire's layer, so their estimate takes the wire capacitance that extraction
# gives at the slow corner. Hold at the fast corner keeps the platform's values, with which its margins
# were set.
foreach {layer capacitance} [array get estimate_layer_capacitance] {
  set_layer_rc -layer $layer -capacitance $capacitance -corner slow
}

# the router writes its report only where overflow is left
file delete -force $result_dir/reports/5_global_route.congestion.rpt
global_route -congestion_report_file $result_dir/reports/5_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_global_route_before_repair

# repair on the routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $global_route_setup_margin
add_timing_modes $test_modes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $global_route_setup_margin
set names_before [instance_names]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [added_cells $names_before]
if {[llength $setup_modes] > 0} {
  add_timing_modes $setup_modes 0
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $global_route_setup_margin
}
if {[llength $link_hold_modes] > 0} {
  repair_link_hold $link_hold_modes sg13g2_dlygate4sd1_1 $hold_margin 1.0 $link_hold_rounds $link_hold_from_ports \
    $link_hold_wide_pins $link_hold_wide_margin
  set hold_cells [added_cells $names_before]
}

# repair can take out port buffers and join memory pins on one net again
buffer_bare_ports sg13g2_buf_2
split_memory_pin_nets $sram_master sg13g2_buf_1
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_cell -ratio_margin 30
check_placement -verbose
check_antennas -report_file $result_dir/reports/5_global_route.antenna.rpt

estimate_parasitics -global_routing
report_stage_timing 5_global_route
report_stage_area 5_global_route
write_stage_figures 5_global_route
append_stage_figure 5_global_route hold_worst_slack_ns [format %.3f [worst_slack -min]]
set hold_cells [present_cells $hold_cells]
append_stage_figure 5_global_route hold_cells_added [llength $hold_cells]
append_stage_figure 5_global_route hold_cell_area_added_um2 [format %.0f [cell_area $hold_cells]]
append_scene_figures 5_global_route
save_stage 5_global_route
