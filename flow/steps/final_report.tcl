source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl

# Final timing as sign-off times it: a session of its own for each mode and corner, on that corner's
# parasitics. With several modes in one session a mode's port budgets are measured on the other modes'
# scenes too, and with several corners a generated clock's latency mixes them.
set sdc_dir [file dirname $::env(SDC_FILE)]

if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  read_views $corner
  read_db $result_dir/6_final.odb
  read_spef $result_dir/parasitics/[corner_label $corner].spef
  set ::clock_tree_built 1
  read_sdc $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  report_stage_timing 6_final_${mode}_$corner
  puts "scene ${mode}_$corner setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"
  exit
}

read_views slow
read_db $result_dir/6_final.odb
source $flow_dir/$design/route.tcl
report_stage_area 6_final
write_cell_figures 6_final

# one child session a scene
set setup_worst {}
set hold_worst {}
foreach mode [lsort -unique [concat [file rootname [file tail $::env(SDC_FILE)]] $test_modes $setup_modes $link_hold_modes]] {
  foreach corner {slow fast} {
    set ::env(MODE) $mode
    set ::env(CORNER) $corner
    set log $result_dir/logs/6_final_report_${mode}_$corner.log
    if {[catch {exec [info nameofexecutable] -exit [info script] > $log 2>@1}]} {
      error "the $mode timing at the $corner corner failed, see $log"
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp -line "^scene ${mode}_$corner setup (\\S+) hold (\\S+)$" $text -> setup hold]} {
      error "no slack in $log"
    }
    append_stage_figure 6_final setup_worst_slack_${mode}_${corner}_ns $setup
    append_stage_figure 6_final hold_worst_slack_${mode}_${corner}_ns $hold
    lappend setup_worst $setup
    lappend hold_worst $hold
  }
}
unset ::env(MODE) ::env(CORNER)
append_stage_figure 6_final setup_worst_slack_ns [tcl::mathfunc::min {*}$setup_worst]
append_stage_figure 6_final hold_worst_slack_ns [tcl::mathfunc::min {*}$hold_worst]
