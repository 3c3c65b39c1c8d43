source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl
source $flow_dir/lib/scan.tcl

load_stage 2_floorplan
set_routing_layers -signal $signal_layers

# The placer's own repair passes keep about 1,400 buffers in the lane. Without them the repair after
# placement buffers the design once, for 0.4% less cell area at global routing.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $placement_density

# the level's own placement of particular cells, ahead of the chains
if {[file exists $flow_dir/$design/place.tcl]} {
  source $flow_dir/$design/place.tcl
}

# scan chains in placement order
source $flow_dir/$design/scan.tcl

report_stage_timing 3_global_place
write_stage_figures 3_global_place
save_stage 3_global_place
save_netlist 3_global_place
