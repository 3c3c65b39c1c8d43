# usage: sta -no_init -exit scripts/parent_timing.tcl, with CORNER, PORTS, RESULT and ROLE set to
#   block   NETLIST, LANE_NETLIST, SPEF, LANE_SPEF and SDC: the top flat in its hand-off netlists and
#           parasitics, with its hand-off constraints of the functional mode
#   parent  MODEL, PARENT_NETLIST, PARENT_SDC and REFERENCES (the block's RESULT): the parent with the
#           top's hand-off Liberty only
#
# RESULT gets the worst slack of the paths through each of the PORTS (patterns) at both edges ("port
# NAME in|out SETUP_RISE SETUP_FALL HOLD_RISE HOLD_FALL", INF where no path is timed), and for the
# block the clock arrival at each reference register of its port budgets ("reference CLOCK EARLY
# LATE"). Any warning of the timer fails the session.

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/kit.tcl

set corner $::env(CORNER)
set role $::env(ROLE)
set problems {}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# a command whose warnings are problems
proc quiet {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    lappend ::problems "$what stopped: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend ::problems "$what: $line"
    }
  }
}

# A driver without parasitics is allowed only where no wire is loaded, as at the unused AXI4-Lite
# address bits. Elsewhere it would leave a lane read under the wrong path too fast.
source [file join [file dirname [file normalize [info script]]] pin_loads.tcl]

proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> count list partial]} {
    lappend ::problems "no parasitic annotation report"
    return
  }
  if {$partial > 0} {
    lappend ::problems "$partial partially unannotated drivers"
  }
  set loaded 0
  foreach name [split [string trim $list] "\n"] {
    set name [string map {\\ {}} [string trim $name]]
    if {[has_loads [sta::get_port_pin_error pin $name]]} {
      incr loaded
      lappend ::problems "driver $name has loads and no parasitics"
    }
  }
  puts "parasitics: $count drivers without them, $loaded of those with loads"
}

read_liberty $corner_cell_lib($corner)
set out [open $::env(RESULT).new w]

if {$role eq "block"} {
  read_liberty $corner_sram_lib($corner)
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(NETLIST)
  link_design ornel_pf
  read_spef $::env(SPEF)
  set lanes [get_cells -filter "ref_name == ornel_lane" *]
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
  puts "parasitics read for the top and [llength $lanes] lanes"
  check_annotation
  quiet "block constraints" {read_sdc $::env(SDC)}
  set_propagated_clock [all_clocks]

  # reference registers of the port budgets, with their clock's arrival
  set seen {}
  foreach {whole clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} [read_text $::env(SDC)]] {
    if {[dict exists $seen $clock]} continue
    dict set seen $clock 1
    set reference [get_pins $pin]
    puts $out [join [list reference $clock [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]] \t]
  }
  if {[dict size $seen] == 0} {
    lappend problems "no reference register in $::env(SDC)"
  }
} elseif {$role eq "parent"} {
  # The model refers the s_axil_* arcs to its clk_axil output, and the timer notes each arc from an
  # output pin (warning 1212) and builds it. Any other warning, or one on another arc, is a problem.
  sta::redirect_string_begin
  set failed [catch {read_liberty $::env(MODEL)} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    lappend problems "model stopped: $message"
  }
  set model_lines [split [read_text $::env(MODEL)] "\n"]
  set forwarded_arcs 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning 1212: \S+ line (\d+), timing group from output port\.$} $line -> number]
        && [string match {*related_pin : "clk_axil";*} [join [lrange $model_lines $number [expr {$number + 2}]]]]} {
      incr forwarded_arcs
    } elseif {[regexp {^(Warning|Error)} $line]} {
      lappend problems "model: $line"
    }
  }
  puts "model: $forwarded_arcs arcs from the clk_axil pin"
  read_verilog $::env(PARENT_NETLIST)
  link_design ornel_parent

  set arrivals {}
  foreach line [split [read_text $::env(REFERENCES)] "\n"] {
    if {[lindex $line 0] eq "reference"} {
      dict set arrivals [lindex $line 1] [lrange $line 2 3]
    }
  }
  foreach {name clock} {core_arrival clk_core video_arrival clk_vid} {
    if {![dict exists $arrivals $clock]} {
      lappend problems "no reference arrival of $clock in $::env(REFERENCES)"
      set $name {0 0}
    } else {
      set $name [dict get $arrivals $clock]
    }
  }
  quiet "parent constraints" {read_sdc $::env(PARENT_SDC)}
} else {
  error "unknown role $role"
}

# worst path from each input and to each output, for each edge at the port
quiet "timing" {
  foreach port [get_ports $::env(PORTS)] {
    set input [expr {[get_property $port direction] eq "input"}]
    set end [expr {$input ? "from" : "to"}]
    set row [list port [get_full_name $port] [expr {$input ? "in" : "out"}]]
    foreach side {max min} {
      foreach edge {rise fall} {
        # an unconstrained path has an infinite slack
        set slack INF
        set path [find_timing_paths -${edge}_$end $port -path_delay $side]
        if {[llength $path]} {
          set value [get_property [lindex $path 0] slack]
          if {[string is double -strict $value] && abs($value) < 1e6} {
            set slack $value
          }
        }
        lappend row $slack
      }
    }
    puts $out [join $row \t]
  }
}
close $out

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "PARENT TIMING FAIL: $problem"
  }
  puts "PARENT TIMING FAIL: $role at the $corner corner, [llength $problems] problems"
  file delete $::env(RESULT).new
  exit 1
}
file rename -force $::env(RESULT).new $::env(RESULT)
puts "$role timed at the $corner corner: $::env(RESULT)"
