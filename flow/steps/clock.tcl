source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl
source $flow_dir/lib/scan.tcl

read_corner_views {slow fast}
read_db $result_dir/4_place.odb
set_timing_context
source $flow_dir/$design/route.tcl

# port and memory pin buffers ahead of the tree
buffer_every_port sg13g2_buf_2
split_memory_pin_nets $sram_master sg13g2_buf_1
detailed_placement
estimate_parasitics -placement

source $flow_dir/$design/clock.tcl
report_cts -out_file $result_dir/reports/5_cts.tree.rpt

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $clock_tree_setup_margin

# setup and hold in the test modes that the level repairs, then setup alone in the others
add_timing_modes $test_modes
estimate_parasitics -placement
repair_timing -setup -setup_margin $clock_tree_setup_margin
set names_before [instance_names]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [added_cells $names_before]
if {[llength $setup_modes] > 0} {
  add_timing_modes $setup_modes 0
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $clock_tree_setup_margin
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 5_cts
report_stage_area 5_cts
write_stage_figures 5_cts
append_stage_figure 5_cts hold_worst_slack_ns [format %.3f [worst_slack -min]]
set hold_cells [present_cells $hold_cells]
append_stage_figure 5_cts hold_cells [llength $hold_cells]
append_stage_figure 5_cts hold_cell_area_um2 [format %.0f [cell_area $hold_cells]]
append_scene_figures 5_cts
append_stage_figure 5_cts hold_cell_area_pct [format %.2f [expr {100.0 * [cell_area $hold_cells] / [cell_area [standard_cells]]}]]
save_stage 5_cts
save_netlist 5_cts
