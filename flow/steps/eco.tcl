source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl

# the routed top of the base release
set start_dir $::env(ECO_START)
read_corner_views {slow fast}
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
set_timing_context
set_propagated_clock [all_clocks]
source $flow_dir/$design/route.tcl

global_route -start_incremental
source $flow_dir/eco/edits.tcl
find_free_sites
read_scan_chains $start_dir/reports/scan_chains.txt
source $flow_dir/eco/$design.tcl

# every net that the change touched stays within the library's fanout limit
foreach net [dict values $eco_touched_nets] {
  if {[$net getSigType] ni {POWER GROUND} && [sink_count $net] > 8} {
    error "[$net getName] drives [sink_count $net] pins after the change"
  }
}

# the new cells are placed, so the gaps left beside them are filled again
filler_placement $fill_cells
global_connect
check_placement -verbose

# every net that gained or lost a pin is routed again from its global route
foreach net [dict values $eco_touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $result_dir/reports/eco_congestion.rpt
detailed_route -output_drc $result_dir/reports/eco_route.drc.rpt -verbose 1
check_antennas -report_file $result_dir/reports/eco_route.antenna.rpt

puts "ECO: cells added [llength $eco_new_cells], fillers removed $eco_removed_fill, nets routed again [dict size $eco_touched_nets]"
set channel [open $result_dir/reports/eco_cells.txt w]
puts $channel [join [lmap cell $eco_new_cells {$cell getName}] \n]
close $channel
set channel [open $result_dir/reports/eco_nets.txt w]
puts $channel [join [lsort [dict keys $eco_touched_nets]] \n]
close $channel
write_scan_chains $result_dir/reports/scan_chains.txt

save_stage 6_final
save_netlist 6_final

# A whole global route of the result, from its placement with the wires set aside and with the flow's
# settings, shows whether the change left overflow. It is not saved.
foreach net [$eco_block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -verbose
