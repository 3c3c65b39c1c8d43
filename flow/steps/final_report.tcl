source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl

# timing of the final database on the extracted parasitics of each corner
load_routed_stage 6_final
source $flow_dir/$design/route.tcl
add_timing_modes $test_modes
foreach scene [sta::scenes] {
  set corner [lindex [split [$scene name] _] end]
  read_spef -corner [$scene name] $result_dir/parasitics/[corner_label $corner].spef
}
report_stage_timing 6_final
report_stage_area 6_final
write_stage_figures 6_final
append_stage_figure 6_final hold_worst_slack_ns [format %.3f [worst_slack -min]]
append_scene_figures 6_final
