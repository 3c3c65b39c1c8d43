source [file dirname [file dirname [file normalize [info script]]]]/lib/setup.tcl

# Views of a level for the one above it: the abstract and one Liberty corner, one corner a session,
# because with several corners loaded the fast view gets the slow delays. From the placed lane wires are
# estimated and clocks are ideal, so those views are estimates until the routed views replace them.
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
file mkdir $result_dir/views

# Every view is timed from a copy of the constraints without the driving cells, because the model writer
# would otherwise count the clock port's driver into every arc. A driving cell that the copy still holds
# stops the view.
set constraints $result_dir/views/constraints
file delete -force $constraints
file mkdir $constraints
foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set in [open $sdc]
  set text [read $in]
  close $in
  set kept {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  foreach line $kept {
    if {[regexp {^[^#]*set_driving_cell} $line]} {
      error "a driving cell is left in the constraints of the views: [file tail $sdc]: [string trim $line]"
    }
  }
  set out [open $constraints/[file tail $sdc] w]
  puts -nonewline $out [join $kept "\n"]
  close $out
}

read_views $corner
read_db $result_dir/$stage.odb
if {$stage eq "4_place"} {
  read_sdc $constraints/[file tail $::env(SDC_FILE)]
  source $platform_dir/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  estimate_parasitics -placement
} else {
  # the routed views are timed on the final stage's parasitics of their corner
  set ::clock_tree_built 1
  read_sdc $constraints/[file tail $::env(SDC_FILE)]
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $result_dir/parasitics/[corner_label $corner].spef
}

if {$corner eq "slow"} {
  set lef $result_dir/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
}

# The abstract carries antenna values only from the routed lane, which the top's routing reads. The top
# places no diodes at the lane pins and sees the gates and drivers behind them only through these
# values, while sign-off merely notes a pin without them, so a routed abstract that lacks one stops here.
if {$corner eq "slow" && $stage ne "4_place"} {
  # the planted fault gives the guard an abstract of its own
  if {[info exists ::env(ABSTRACT_CHECK)]} {
    set lef $::env(ABSTRACT_CHECK)
  }
  set carried {}
  set file [open $lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA) } $line -> keyword]} {
      dict set carried $pin $keyword 1
    }
  }
  close $file
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set keyword [expr {$input ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
    foreach iterm [$net getITerms] {
      if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal]) && ![dict exists $carried [$bterm getName] $keyword]} {
        lappend bare "[$bterm getName] $keyword"
        break
      }
    }
  }
  if {[llength $bare] > 0} {
    error "the abstract lacks antenna values on [llength $bare] pins: [lrange $bare 0 9]"
  }
  puts "antenna values on the abstract's pins: [dict size $carried]"
}

write_timing_model -library_name ${design}_$corner $result_dir/views/${design}_$corner.lib
