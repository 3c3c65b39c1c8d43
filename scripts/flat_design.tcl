# One level read flat for static timing: its routed netlist with the lane's netlist linked into every lane
# instance, the extracted parasitics of each, and one scene for every mode and corner. The port budget
# procedure looks clocks up by name in the mode being read, so one session can only hold modes that define
# the same clocks. The make include runs one mode a session.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib kit.tcl]

set design $::env(DESIGN)
set modes $::env(MODES)
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
foreach corner $corners {
  if {![info exists corner_cell_lib($corner)]} {
    error "unknown corner $corner"
  }
}

# A parasitics argument is one file, read at every corner, or a folder of one file a corner named by
# the corner label, as extraction at sign-off writes them. A folder serves a session of one corner only.
proc parasitics_file {argument} {
  if {![file isdirectory $argument]} {
    return $argument
  }
  if {[llength $::corners] != 1} {
    error "$argument holds one file a corner, so the session must time a single corner, not $::corners"
  }
  set file [file join $argument [corner_label [lindex $::corners 0]].spef]
  if {![file exists $file]} {
    error "no parasitics for the [lindex $::corners 0] corner in $argument"
  }
  return $file
}

# libraries
foreach corner $corners {
  read_liberty $corner_cell_lib($corner)
  read_liberty $corner_sram_lib($corner)
}

# netlists
if {$::env(LANE_NETLIST) ne ""} {
  read_verilog $::env(LANE_NETLIST)
}
read_verilog $::env(NETLIST)
link_design $design

# parasitics, the level's own and then each lane's under its instance
set spef_start [clock seconds]
if {$::env(SPEF) ne ""} {
  set spef_file [parasitics_file $::env(SPEF)]
  puts "parasitics of $design from $spef_file"
  read_spef $spef_file
}
set lane_instances [get_cells -quiet -filter "ref_name == ornel_lane" *]
if {$::env(LANE_SPEF) ne ""} {
  if {![llength $lane_instances]} {
    error "lane parasitics given, but $design holds no ornel_lane instance"
  }
  set lane_spef_file [parasitics_file $::env(LANE_SPEF)]
  puts "parasitics of ornel_lane from $lane_spef_file"
  foreach lane $lane_instances {
    read_spef -path [get_full_name $lane] $lane_spef_file
  }
}
puts [format "parasitics read in %d s, %d lane instances" [expr {[clock seconds] - $spef_start}] [llength $lane_instances]]

# Every driven net must carry extracted parasitics. A lane file read under the wrong instance path, or
# a netlist that does not match its parasitics, leaves nets without wire load and the slack too good.
# Unused input ports (the low AXI4-Lite address bits) drive nothing and have no wire to extract.
source [file join [file dirname [file normalize [info script]]] pin_loads.tcl]

proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text \
      -> bare_count bare_list partial_count partial_list]} {
    error "cannot read the parasitic annotation report"
  }
  set bare_list [split [string trim $bare_list] \n]
  set partial_list [split [string trim $partial_list] \n]
  if {[llength $bare_list] != $bare_count || [llength $partial_list] != $partial_count} {
    error "the parasitic annotation report lists other drivers than it counts"
  }
  set unloaded {}
  set missing {}
  foreach name $bare_list {
    set name [string map {\\ {}} [string trim $name]]
    if {[has_loads [sta::get_port_pin_error pin $name]]} {
      lappend missing $name
    } else {
      lappend unloaded $name
    }
  }
  foreach name $partial_list {
    lappend missing [string trim $name]
  }
  puts "parasitics missing on [llength $missing] driven nets, [llength $unloaded] drivers have no load"
  foreach name [lrange $missing 0 19] {
    puts "  no parasitics: $name"
  }
  return [llength $missing]
}

# Each mode's constraints are read through a small file that first makes the mode's scenes, so that port
# budgets taken from the mean clock arrival find the routed tree at both corners. It also propagates the
# mode's clocks and notes their rise times and periods, because commands outside read_sdc act on the last
# mode read.
file mkdir $::env(WORK_DIR)
set ::clock_tree_built 1
set ::clock_rise {}
set ::clock_period {}
set ::sdc_warnings {}
foreach mode $modes {
  set wrapper $::env(WORK_DIR)/$mode.sdc
  set file [open $wrapper w]
  foreach corner $corners {
    puts $file [list define_scene ${mode}_$corner -mode $mode -liberty [list $corner_cell_lib($corner) $corner_sram_lib($corner)]]
  }
  # the port budget procedure refuses a second referenced input delay on a port, which another mode's own
  # constraints are not, so its record starts empty in every mode
  puts $file {if {[info exists ::clock_arrival::referenced]} {set ::clock_arrival::referenced {}}}
  puts $file "source [file normalize $::env(SDC_DIR)/$mode.sdc]"
  puts $file {set_propagated_clock [all_clocks]}
  puts $file "foreach clock \[all_clocks\] {dict set ::clock_rise $mode \[get_name \$clock\] \[lindex \[\$clock waveform\] 0\]}"
  puts $file "foreach clock \[all_clocks\] {dict set ::clock_period $mode \[get_name \$clock\] \[get_property \$clock period\]}"
  close $file

  # a constraint whose object is missing is only a warning to the timer, and the mode is then not the one
  # written, so the warnings are counted for the caller to judge
  sta::redirect_string_begin
  set status [catch {read_sdc -mode $mode $wrapper} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error "cannot read the $mode constraints: $message"
  }
  dict set ::sdc_warnings $mode [regexp -all -line {^Warning} $text]
}

# Clock arrival of every register clock pin in every scene, from the rise edge of its clock to a rise at
# the pin. Arrivals are absolute, so a phase's own edge time is included. Only standard cells count, so
# the memories are left out.
# arrival(scene,clock,pin) = {early late} in ns, sinks(mode,clock) = pins
proc collect_arrivals {} {
  global arrival sinks seen
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} continue
    set pin_name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+)_(slow|fast) \^\S+ (\S+) \^ \(clock prop\)} [$path tag] -> mode corner clock_name]} continue
        set time [expr {[$path arrival] * 1e9}]
        set key ${mode}_$corner,$clock_name,$pin_name
        if {![info exists arrival($key)]} {
          set arrival($key) [list $time $time]
        }
        if {![info exists seen($mode,$clock_name,$pin_name)]} {
          set seen($mode,$clock_name,$pin_name) 1
          lappend sinks($mode,$clock_name) $pin_name
        }
        lassign $arrival($key) early late
        if {$side eq "min"} {
          set early [expr {min($early, $time)}]
        } else {
          set late [expr {max($late, $time)}]
        }
        set arrival($key) [list $early $late]
      }
      $paths finish
    }
  }
}

# earliest and latest arrival over a list of pins in one scene
proc window {scene clock_name pins} {
  global arrival
  set earliest Inf
  set latest -Inf
  foreach pin $pins {
    if {![info exists arrival($scene,$clock_name,$pin)]} continue
    lassign $arrival($scene,$clock_name,$pin) early late
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  return [list $earliest $latest]
}

# Insertion delay and skew of every clock that reaches a register, skew taken from the earliest early
# to the latest late arrival. Arrivals are kept only after a full timing update.
proc report_clock_arrivals {} {
  global modes corners sinks
  worst_slack -max
  worst_slack -min
  collect_arrivals

  puts "clock insertion delay and skew (ns)"
  puts [format "%-8s %-16s %-5s %6s %9s %9s %7s" mode clock corner sinks earliest latest skew]
  foreach mode $modes {
    dict for {clock_name rise} [dict get $::clock_rise $mode] {
      if {![info exists sinks($mode,$clock_name)]} continue
      set pins $sinks($mode,$clock_name)
      set edge [expr {$rise * 1e9}]
      foreach corner $corners {
        lassign [window ${mode}_$corner $clock_name $pins] earliest latest
        puts [format "%-8s %-16s %-5s %6d %9.3f %9.3f %7.3f" $mode $clock_name $corner [llength $pins] \
          [expr {$earliest - $edge}] [expr {$latest - $edge}] [expr {$latest - $earliest}]]
      }
    }
  }
  puts ""
}
