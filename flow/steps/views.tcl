source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl

# Views of the lane for the top: the abstract and one Liberty corner. From the placed lane wires are
# estimated and clocks are ideal, so those views are estimates until the routed views replace them.
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
file mkdir $result_dir/views

if {$stage eq "4_place"} {
  load_stage 4_place $corner
  estimate_parasitics -placement
} else {
  # The routed views are timed on the final stage's parasitics of their corner, from a copy of the constraints
  # without the driving cells, because the model would otherwise count the clock port's driver into every
  # arc.
  set constraints $result_dir/views/constraints
  file delete -force $constraints
  file mkdir $constraints
  foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
    set in [open $sdc]
    set out [open $constraints/[file tail $sdc] w]
    foreach line [split [read $in] "\n"] {
      if {![string match "set_driving_cell *" $line]} {
        puts $out $line
      }
    }
    close $in
    close $out
  }

  read_views $corner
  read_db $result_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc $constraints/[file tail $::env(SDC_FILE)]
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $result_dir/parasitics/[corner_label $corner].spef
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/views/$design.lef
}
write_timing_model -library_name ${design}_$corner $result_dir/views/${design}_$corner.lib
