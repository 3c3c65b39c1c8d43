source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl

load_stage 3_global_place
set_routing_layers -signal $signal_layers

# Global placement leaves a few cells over the hard blocks, and legalization moves them hundreds of
# microns. They are legalized before the repair, which would otherwise time wires that are then changed.
detailed_placement
estimate_parasitics -placement

# scan_en is held by case analysis here, so its case is lifted while the repair builds its buffer tree
set scan_enable [get_ports -quiet scan_en]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $placement_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_place
report_stage_area 4_place
write_stage_figures 4_place
save_stage 4_place
save_netlist 4_place
