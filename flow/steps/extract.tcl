# Parasitics of the final database, extracted as sign-off extracts them: from the DEF, with the kit's
# rules at nominal, and one copy a corner with the capacitance unit scaled.
source [file dirname [file dirname [file normalize [info script]]]]/lib/kit.tcl

set result_dir $::env(RESULT_DIR)

read_kit_lef
foreach lef [lsearch -all -inline $::env(BLOCK_VIEWS) *.lef] {
  read_lef $lef
}
read_def $result_dir/6_final.def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
write_spef $result_dir/6_final.spef

# corner copies
file mkdir $result_dir/parasitics
foreach corner {slow typical fast} {
  set in [open $result_dir/6_final.spef]
  set out [open $result_dir/parasitics/[corner_label $corner].spef w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [format %g [expr {$value * $corner_capacitance_scale($corner)}]] $unit"
      puts $out $line
      set scaled 1
      break
    }
    puts $out $line
  }
  if {!$scaled} {
    error "no C_UNIT line in the header of $result_dir/6_final.spef"
  }
  fcopy $in $out
  close $in
  close $out
}
