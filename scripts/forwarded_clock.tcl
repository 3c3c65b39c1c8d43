# Routed views of the top for one corner, with what the model writer leaves out of the forwarded clock.
# The writer gives clk_axil no arc and refers the s_axil_* checks and delays to clk_core, each end with
# its own clock path, so a parent that launches and captures them at the clk_axil pin would count the
# common clock path twice and on the wrong edges. This session measures those paths against the pin, as
# the block's constraints time them, for scripts/forwarded_clock.py to refer the arcs to clk_axil.
source [file dirname [file dirname [file normalize [info script]]]]/flow/steps/views.tcl

set forwarded clk_axil_out
set internal clk_axil
set period [get_property [get_clocks $forwarded] period]

# The parent derates the model's clock-to-output arcs again, so those are written underated, and an
# output's figures hold at the load of the port budgets. Both come from the constraints of this session.
proc constraint_value {pattern what} {
  set found {}
  foreach sdc [glob $::result_dir/views/constraints/*.sdc] {
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
      if {[regexp $pattern $line -> value]} {
        lappend found $value
      }
    }
    close $file
  }
  if {[llength $found] != 1} {
    error "expected one $what in the constraints, found [llength $found]"
  }
  return [lindex $found 0]
}
set late_derate [constraint_value {^\s*set_timing_derate\s+-late\s+-cell_delay\s+(\S+)\s*$} "late cell derate"]
set early_derate [constraint_value {^\s*set_timing_derate\s+-early\s+-cell_delay\s+(\S+)\s*$} "early cell derate"]
set output_load [constraint_value {^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$} "output load"]

# every s_axil_* budget set to zero at the clk_axil pin, and no uncertainty
set inputs [get_ports -filter "direction == input" s_axil_*]
set outputs [get_ports -filter "direction == output" s_axil_*]
set_clock_uncertainty 0 [all_clocks]
set_input_delay -clock $forwarded 0 $inputs
set_output_delay -clock $forwarded 0 $outputs

# One line a port, check and edge: an input's setup and hold against the clk_axil pin, or an output's
# late and early delay from it and its load. The pin's own latency is common to both ends of each path,
# so it drops out, and so does the pessimism of the common clock path.
set table $result_dir/views/forwarded_$corner.tsv
set out [open $table w]
set count 0
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach edge {rise fall} {
    foreach side {max min} {
      if {$input} {
        set paths [find_timing_paths -${edge}_from $port -path_delay $side]
      } else {
        set paths [find_timing_paths -${edge}_to $port -path_delay $side]
      }
      if {[llength $paths] == 0} continue
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start_clock [get_name [get_property $path startpoint_clock]]
      set end_clock [get_name [get_property $path endpoint_clock]]
      if {$input && ($start_clock ne $forwarded || $end_clock ne $internal)} {
        error "$name: path from $start_clock to $end_clock, not from $forwarded to $internal"
      }
      if {!$input && ($start_clock ne $internal || $end_clock ne $forwarded)} {
        error "$name: path from $start_clock to $end_clock, not from $internal to $forwarded"
      }
      if {$input && $side eq "max"} {
        set row [list setup [expr {$period - $slack}]]
      } elseif {$input} {
        set row [list hold [expr {-$slack}]]
      } elseif {$side eq "max"} {
        set row [list late [expr {($period - $slack) / $late_derate}]]
      } else {
        set row [list early [expr {$slack / $early_derate}]]
      }
      set load [expr {$input ? "-" : $output_load}]
      puts $out [join [list $name [lindex $row 0] $edge [format %.5f [lindex $row 1]] $load] \t]
      incr count
    }
  }
}
close $out
puts "forwarded clock: $count figures of [llength $inputs] inputs and [llength $outputs] outputs in $table"

# With the generated clocks taken out, the divided clock at the port is data launched by clk_core, and
# the model writer gives its delay as a clk_core arc of its own.
delete_generated_clock [get_clocks [list $forwarded $internal]]
write_timing_model -library_name forwarded_$corner $result_dir/views/forwarded_$corner.lib
