# usage: sta, with the environment of scripts/flat_design.tcl and CORNERS holding one corner

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

worst_slack -max
worst_slack -min

# clock arrivals at a pin, as {scene clock side time} from the rise paths of propagated clocks
proc pin_arrivals {pin} {
  set arrivals {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \^\S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock_name]} {
          lappend arrivals [list $scene $clock_name $side [expr {[$path arrival] * 1e9}]]
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

# register clock pins of standard cells, the memories left out
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} continue
  foreach arrival [pin_arrivals $pin] {
    lassign $arrival scene clock_name side time
    lappend times($scene,$clock_name,$side) $time
  }
}

puts "clock arrival at the register clock pins (ns)"
puts [format "%-8s %-16s %-8s %6s %9s %9s %9s" mode clock corner sinks earliest mean latest]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    dict for {clock_name rise} [dict get $::clock_rise $mode] {
      if {![info exists times($scene,$clock_name,max)]} continue
      set edge [expr {$rise * 1e9}]
      set early [lsort -real $times($scene,$clock_name,min)]
      set late $times($scene,$clock_name,max)
      set sum 0.0
      foreach time $late {
        set sum [expr {$sum + $time}]
      }
      set count [llength $late]
      puts [format "%-8s %-16s %-8s %6d %9.3f %9.3f %9.3f" $mode $clock_name $corner $count \
        [expr {[lindex $early 0] - $edge}] [expr {$sum / $count - $edge}] [expr {[tcl::mathfunc::max {*}$late] - $edge}]]
    }
  }
}
puts ""

# the forwarded clock at its output port, counted from the clk_core edge that it follows
puts "forwarded clock at its port (ns)"
puts [format "%-8s %-16s %-8s %9s %9s" mode clock corner earliest latest]
foreach arrival [pin_arrivals [sta::get_port_pin_error pin clk_axil]] {
  lassign $arrival scene clock_name side time
  lappend port($scene,$clock_name,$side) $time
}
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    dict for {clock_name rise} [dict get $::clock_rise $mode] {
      if {![info exists port($scene,$clock_name,max)]} continue
      set edge [expr {$rise * 1e9}]
      puts [format "%-8s %-16s %-8s %9.3f %9.3f" $mode $clock_name $corner \
        [expr {[tcl::mathfunc::min {*}$port($scene,$clock_name,min)] - $edge}] \
        [expr {[tcl::mathfunc::max {*}$port($scene,$clock_name,max)] - $edge}]]
    }
  }
}
