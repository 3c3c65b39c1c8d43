source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl

load_routed_stage 5_route
source $flow_dir/$design/route.tcl

global_connect
save_stage 6_final
save_netlist 6_final
